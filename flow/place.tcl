# Tunduru-L1D placement wrap-up

# Repair setup on the placed netlist
# Placement alone only mends slew and fanout, and a port that drives a 628-bit
# load select was left with a tree of undersized buffers, so setup is repaired
# here and the design is judged at placement on repaired paths.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# Connect the supplies of cells added since the power grid
global_connect
