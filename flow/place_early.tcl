# Tunduru-L1D steps after the first global placement

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] place_regions.tcl]
