# Tunduru-L1D timing repair on global routes

# Read timing with global-route parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Let setup repair size the scan flops
# Scan insertion leaves every flop an SDFHx1, whose QN took 100 to 110 ps at SS into the 2 to 4 fF
# of route-6's worst paths. The stronger sizes cost 4 to 24% more area and keep the same pins.
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_R */SDFHx3_ASAP7_75t_R */SDFHx4_ASAP7_75t_R}]

# Size the clock cells again on global-route parasitics
# Leaf and gate nets take other layers in global route than the estimate assumes. Parasitics
# can't be estimated again inside an incremental route (EST-0104 in the repair after it), so the
# sizing runs before it, and the resized cells' nets are marked for the incremental route.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_plan.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
::clock_report::run "global route before balancing"
set clock_changes [::clock_plan::balance "global route" $::env(CLOCK_BALANCE_ROUNDS) -global_routing]
::clock_report::run "global route balanced"

# Repair setup, then hold, and route the changed nets again
# The setup pass is bounded because each move here costs an incremental route.
global_route -start_incremental
puts "Clock cells resized on global routes: [::clock_plan::touch $clock_changes]"
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -repair_tns [expr { [info exists ::env(TNS_END_PERCENT)] ? $::env(TNS_END_PERCENT) : 100 }] \
  -max_iterations $::env(GRT_SETUP_ITERATIONS) -verbose
# Repair hold with a wider margin than after the tree
# Detailed routing moved the fill inputs' hold by up to 37 ps against these parasitics.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin $::env(GRT_HOLD_SETUP_MARGIN) \
  -max_buffer_percent 40 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Report timing and clock spread on the repaired routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
::clock_report::run "global route"
