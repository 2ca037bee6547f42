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

# Report the clock structure on global-route parasitics
# Sizing the clock cells again here was tried in trial c1. Estimating parasitics inside the
# incremental route, or resizing a cell there with replace_cell, stops the repair after it with
# EST-0104 (inconsistent parasitics state), and sizing before the incremental route left the
# spread at SS 53.5 ps against 46.7 ps without it, so the tree keeps its sizes from the tree step.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_plan.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
::clock_report::run "global route before repair"

# Repair setup, then hold, and route the changed nets again
# The setup pass is bounded because each move here costs an incremental route.
global_route -start_incremental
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
