# Tunduru-L1D clock tree balancing and timing repair

source [file join [file dirname [info script]] clock_balance.tcl]
source /opt/signoff/sdc.tcl

# Balance the gated branches against the mean arrival
# Port budgets count from the mean arrival at the registers, and sign-off wants every register on
# a port path within 30 ps of it at both corners, so each branch is measured the same way.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {clk hclk} {
  ::clock_balance::run $clock $::env(CLOCK_BALANCE_PASSES) [expr { $::env(SRAM_CLOCK_OFFSET) * 1e-12 }]
}

# Read the constraints again with the tree built
# Port delays count from the mean clock arrival at the registers, which only a built tree gives,
# so timing repair waits for them instead of running inside the tree step.
read_sdc $::env(PROJECT_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach clock {clk hclk} {
  ::clock_balance::report $clock repaired 30e-12
}
