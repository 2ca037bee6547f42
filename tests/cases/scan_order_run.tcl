# Scan stitching along the leaves, run on the placed database
# On the placed database every flop hangs on the clock net, so the chains are stitched again by
# distance alone. The chains whose last flop's output is buffered toward both its functional loads
# and its scan output (two of the 16 in route-8's placement) must keep their functional loads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] .. .. flow clock_scan_order.tcl]
write_db $::env(RESULTS_DIR)/3_scan_order.odb
