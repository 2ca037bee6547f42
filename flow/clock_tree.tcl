# Tunduru-L1D clock tree balancing and timing repair

source /opt/signoff/sdc.tcl

# Report the structure on placement estimates
source [file join [file dirname [info script]] clock_plan.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::clock_report::run tree

# Size the clock cells toward the mean arrival
::clock_plan::balance tree $::env(CLOCK_BALANCE_ROUNDS) -placement
detailed_placement
estimate_parasitics -placement
::clock_report::run balanced

# Stitch the chains again along the leaves
# The chains were stitched by location before the tree. In route-6, 7,187 of the 11,087 hold
# buffers ended on scan inputs, because neighbours in a chain hung on different leaves.
source [file join [file dirname [info script]] clock_scan_order.tcl]
write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# Read the constraints again with the tree built
# Port delays count from the mean clock arrival at the registers, which only a built tree gives,
# so timing repair waits for them instead of running inside the tree step.
read_sdc $::env(PROJECT_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Let setup repair size the scan flops
# Scan insertion leaves every flop an SDFHx1, whose QN took 100 to 110 ps at SS into the 2 to 4 fF
# of route-6's worst paths. The stronger sizes cost 4 to 24% more area and keep the same pins.
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_R */SDFHx3_ASAP7_75t_R */SDFHx4_ASAP7_75t_R}]

# Repair setup at the slow corner, then hold at the fast one
# The setup pass is bounded, because an open-ended pass spends its time on paths that the tree
# cannot mend, as the first trials did on the L2 request outputs.
repair_timing -setup -setup_margin 0 -repair_tns [expr { [info exists ::env(TNS_END_PERCENT)] ? $::env(TNS_END_PERCENT) : 100 }] \
  -max_iterations $::env(CTS_SETUP_ITERATIONS) -verbose

# Free the kit's hold buffers for hold repair
# The platform bars every *xp* cell, the HB delay cells among them. Each input port path needs
# about 50 ps at FF (the reference register's early arrival against the capturing register's late
# one), and BUFx2 gives about 12 ps a stage there.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
::clock_report::run repaired
