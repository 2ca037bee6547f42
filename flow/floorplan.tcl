# Tunduru-L1D floorplan size

source [file join [file dirname [info script]] scan_insert.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Size a 3:2 core for the target utilization
# The core is k by (0.81 um, 0.54 um), whole sites and rows at exactly 3:2, and the die margins are
# 3.24 um and 2.16 um, so that the die is 3:2 too.
set utilization [expr { $::env(TARGET_UTILIZATION) / 100.0 }]
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set k [expr { round(sqrt($core_area / (0.81 * 0.54))) }]
set core_width [expr { 0.81 * $k }]
set core_height [expr { 0.54 * $k }]
set margin_x 3.24
set margin_y 2.16
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
