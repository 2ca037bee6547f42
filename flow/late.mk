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

# Leaf clusters of at most 20 registers within 30 um, and tree buffers every 30 um
# Global route puts leaf clock nets on the signal layers. With the tool's clusters of up to 50 um,
# leaf nets took 4.7 kOhm on M2 and M3, and 89 clock pins saw up to 149 ps of slew. Smaller
# clusters alone left long unbuffered wires above the leaves: the fill buffer's branch came out
# 86 ps late at FF, where wire delay does not shrink with the cells, and its input hold could not
# be repaired. Buffers every 30 um keep each level's wire short.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_DISTANCE = 30

# Registers within 15 um of their leaf buffer
# Leaf clock nets are routed on M2 and M3 but estimated on M5. In route-6 every clock pin above 60 ps
# of slew at TT was 10 um or more from its leaf buffer or hung on a trunk net, while pins within
# 10 um stayed under 45 ps. The tree builder leaves about 1,400 registers beyond 15 um.
export CLOCK_LEAF_REACH = 15

# Trunk bounds and leaf balancing, off
# Trial t6 split every trunk net to at most 8 tree cells within 60 um (CLOCK_TRUNK_FANOUT = 8,
# CLOCK_TRUNK_SPAN = 60) and balanced each leaf buffer on its own registers (CLOCK_LEAF_PASSES = 2).
# On placement estimates the port registers came within -19 to +36 ps of the mean at the slow
# corner (route-9's tree: -67 to +41 ps), but on global-route parasitics the clock spread to
# 300 ps (route-9: 219 ps) and setup ended at -128.6 ps (route-9: -53.8 ps), so both stay off
# (record "Run route-9", trial t6).
export CLOCK_TRUNK_FANOUT = 0
export CLOCK_TRUNK_SPAN = 60
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_LEAF_PASSES = 0

export CLOCK_BALANCE_PASSES = 6
export SRAM_CLOCK_OFFSET = 0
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
