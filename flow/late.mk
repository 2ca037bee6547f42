# Tunduru-L1D flow settings from the clock tree on
# flow/stamps.sh clears only the stages from the clock tree on when this file changes.

# Clock tree and routing
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree.tcl
export PROJECT_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock gate sizing, branch balancing and repair after the tree
# Settings from here on are read from the clock tree stage on, never by placement.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree_pre.tcl
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_R

# Core clock structure
# An H-tree of CLOCK_TAP_COLUMNS by CLOCK_TAP_ROWS taps, one gate level with a copy of each gate in
# every tap region of its registers, and one leaf buffer above at most CLOCK_LEAF_SINKS registers.
# The reasons for each figure are in the specification's clocking section.
export CLOCK_TAP_COLUMNS = 8
export CLOCK_TAP_ROWS = 4
export CLOCK_FEED_SPAN = 45
export CLOCK_TREE_CELL = BUFx16f_ASAP7_75t_R
export CLOCK_TAP_CELL = BUFx24_ASAP7_75t_R
export CLOCK_BRANCH_CELL = BUFx16f_ASAP7_75t_R
export CLOCK_BRANCH_LOADS = 10
export CLOCK_UNGATED_CELL = BUFx4f_ASAP7_75t_R
export CLOCK_FOLD_CELL = AND2x2_ASAP7_75t_R
export CLOCK_GATE_LEAVES = 6
export CLOCK_LEAF_SINKS = 16
export CLOCK_LEAF_SPAN = 20
export CLOCK_LEAF_CELL = BUFx6f_ASAP7_75t_R
export CLOCK_MACRO_LEAF_CELL = BUFx12f_ASAP7_75t_R
export CLOCK_BALANCE_ROUNDS = 2

export CTS_SETUP_ITERATIONS = 1000
export CTS_HOLD_MARGIN = 8

# Global route with its own bounded repair
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_post.tcl
export GRT_SETUP_ITERATIONS = 200
export GRT_HOLD_MARGIN = 15
# Hold buffers only where 50 ps of setup slack stays at the slow corner
# In route-6, hold buffers placed on global-route estimates took 360 ps at SS out of the L2 queue's
# slot load and 220 ps out of the fill inputs, while sign-off found those paths' hold met by 67 and
# 95 ps with them. What stays unrepaired here is left to the repair
# on the routed database, which stays opt-in (ROUTE_ECO=1) until its detailed route runs clean.
export GRT_HOLD_SETUP_MARGIN = 50
export GRT_SLEW_MARGIN = 25

# Repair on the routed database, with its own stamp
include $(PROJECT_ROOT)/flow/route_eco.mk
