# Flow settings that break the floorplan and scan targets
export TARGET_UTILIZATION = 60
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 2.0
export SCAN_CHAINS = 8
export SCAN_FABRIC_CHAINS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
