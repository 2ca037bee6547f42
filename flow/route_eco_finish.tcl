# Tunduru-L1D repair on the routed database: checks, timing and filler cells after the route
#
# Run by flow/route_eco.tcl in a session of its own on ROUTE_ECO_OUT, the database that
# flow/route_eco_route.tcl routed. It ends with what the flow's filler stage does after its hook,
# and writes that stage's result, 5_3_fillcell.odb.

source $::env(SCRIPTS_DIR)/load.tcl
set ::route_eco_script [info script]
source [file join [file dirname $::route_eco_script] route_eco_procs.tcl]
load_design [file tail $::env(ROUTE_ECO_OUT)] 5_1_grt.sdc
set block [ord::get_db_block]

# Check the route: every net routed, every net with a global route, no antenna
if { ![design_is_routed] } {
  fail_stage "the repaired design has unrouted nets"
}
set unguided {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
}
if { [llength $unguided] > 0 } {
  fail_stage "[llength $unguided] nets have no global route after the repair, among them [lrange $unguided 0 4]"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_route_eco_antennas.log]
if { $antennas > 0 } {
  fail_stage "$antennas antenna violations after the route"
}
step_done "route checks"

# Time the repaired wires, with the constraints read after them as in flow/route_eco.tcl
extract_wires $::env(ROUTE_ECO_OUT)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
report_eco_timing after
step_done "second extraction"

# Filler cells and the filler stage's result, as the flow's filler stage writes them
set_propagated_clock [all_clocks]
filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
step_done "filler cells"
