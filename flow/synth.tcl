# Tunduru-L1D synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep registers whose signal carries a keep attribute
# Synthesis merges registers with equal inputs, which would undo the copies that the RTL makes to
# split a wide fanout, so their flops are marked before the first merge. Aliases are followed,
# because a register's output wire often survives only under the name of the port it drives.
setattr -set keep 1 a:keep w:* %i %a {%ci1:+[Q]} {t:$dff} %i

# Elaborate and flatten
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Name the MBIST select register, which the mbist mode holds by case analysis
# Canonicalization purges select_q where it is only an alias of the unit's mbist_active output,
# so the register is found from either name.
yosys cd $::env(DESIGN_NAME)
set select_flops {}
foreach wire {u_mbist.select_q u_mbist.mbist_active} {
  set found [string trim [tee -q -s result.string select -list w:$wire %ci1 t:\$_*FF*_ %i]]
  if { $found ne "" } {
    set select_flops [split $found "\n"]
    break
  }
}
if { [llength $select_flops] != 1 } {
  error "expected one register driving the MBIST select, found '$select_flops'"
}
regsub {^[^/]*/} [lindex $select_flops 0] {} select_flop
yosys rename $select_flop u_mbist.select_q_reg
yosys cd ..

# Name registers after the signals they drive
yosys rename -wire
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Keep registers whose enable an interface input reaches through logic off the clock gates
# They take a mux enable behind their unit's root gate instead, because a port path must end on a
# register and never on a clock gate's enable, whose clock arrives ahead of the registers'.
yosys cd $::env(DESIGN_NAME)
set logic_cells {$_AND_,$_OR_,$_XOR_,$_XNOR_,$_NOT_,$_MUX_,$_NMUX_,$_NAND_,$_NOR_,$_ANDNOT_,$_ORNOT_,$_AOI3_,$_OAI3_,$_AOI4_,$_OAI4_,$_BUF_}
select -set port_enabled i:req_* i:l2req_ready i:l2fill_* i:probe_* i:ahb_* %u %u %u %u %co*:+$logic_cells \
  {%co1:+[E]} {t:$_*FF*E*} %i
puts "Clock gating: [llength [split [string trim [tee -q -s result.string select -list @port_enabled]] "\n"]] registers with port-driven enables kept ungated"
dffunmap -ce-only @port_enabled
yosys cd ..

# Infer clock gates
# Gates share the root gates' ICG cell and get their test enable tied low here, because scan
# insertion connects every gate's SE to scan_en once the netlist is in the database.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)

# Map flops to RVT
set flop_lib [lsearch -inline -glob $::env(LIB_FILES) *SEQ_RVT_SS*]
dfflibmap -liberty $flop_lib {*}$lib_dont_use_args
opt
setundef -zero

# Map logic to LVT
# RVT and SLVT are kept out of logic mapping, so that SLVT is used only where timing repair needs it.
set logic_dont_use $lib_dont_use_args
foreach flavour {R SL} {
  lappend logic_dont_use -dont_use *_ASAP7_75t_$flavour
}
abc -script $abc_script {*}$lib_args {*}$logic_dont_use -constr $::env(OBJECTS_DIR)/abc.constr \
  -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Write netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
