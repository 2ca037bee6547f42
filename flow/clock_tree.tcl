# Tunduru-L1D timing repair after the clock tree

# Read the constraints again with the tree built
# Port delays count from the mean clock arrival at the registers, which only a built tree gives,
# so timing repair waits for them instead of running inside the tree step.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
