# Tunduru-L1D macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]
set core_width [expr { $core_ux - $core_lx }]

# Find the macros by master and instance name
set data_macros {}
set tag_macros {}
set list_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  switch [$master getName] {
    fakeram_256x128 {
      if { [regexp {u_bank(\d+)[./]u_data_half(\d)[./](?:.*[./])?u_macro$} $name -> bank half] } {
        lappend data_macros [list $bank $half $inst]
        continue
      }
    }
    fakeregfile_64x64 {
      if { [regexp {u_tagpipe[./](?:.*[./])?u_tag_way(\d)[./](?:.*[./])?u_macro$} $name -> way] } {
        lappend tag_macros [list $way $inst]
        continue
      }
    }
    fakeregfile_128x64 {
      if { [regexp {u_pmt[./](?:.*[./])?u_list[./](?:.*[./])?u_macro$} $name] } {
        lappend list_macros $inst
        continue
      }
    }
  }
  error "macro $name ([$master getName]) has no place in the floorplan"
}
if { [llength $data_macros] != 8 || [llength $tag_macros] != 4 || [llength $list_macros] != 1 } {
  error "expected 8 data, 4 tag and 1 merged-load macro, found [llength $data_macros], [llength $tag_macros] and [llength $list_macros]"
}

proc width_of { inst } {
  return [expr { [[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}
proc height_of { inst } {
  return [expr { [[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Data macros in one row flush with the north core edge
# Each bank is a pair whose pins (on the macros' west edges at R0) face a shared channel holding
# the bank logic, so the west macro is mirrored. What is left of the width goes to the gaps
# between banks and, one and a half times as wide, to the ends of the row.
set data_width [width_of [lindex $data_macros 0 2]]
set data_height [height_of [lindex $data_macros 0 2]]
set bank_channel 12.0
set bank_width [expr { 2 * $data_width + $bank_channel }]
set bank_gap [expr { ($core_width - 4 * $bank_width) / 6.0 }]
if { $bank_gap < 4.0 } {
  error [format "the core is too narrow for the bank row (gap %.2f um)" $bank_gap]
}
set row_y [expr { $core_uy - $data_height }]
foreach entry $data_macros {
  lassign $entry bank half inst
  set bank_x [expr { $core_lx + 1.5 * $bank_gap + $bank * ($bank_width + $bank_gap) }]
  if { $half == 0 } {
    set x $bank_x
    set orientation MY
  } else {
    set x [expr { $bank_x + $data_width + $bank_channel }]
    set orientation R0
  }

  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation

  # Step down a track where aligning the pins to the M4 tracks lifts the macro past the core
  set status [$inst getPlacementStatus]
  while { [[$inst getBBox] yMax] > [$core yMax] } {
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr { $origin_y - [[[ord::get_db_tech] findLayer M4] getPitch] }]
    $inst setPlacementStatus $status
  }
}
set row_y [expr { [[[lindex $data_macros 0 2] getBBox] yMin] / double($dbu) }]

# Tag macros as two facing pairs around the tag stage, below the bank row
# Ways 0 and 1 face each other across the tag channel, and ways 2 and 3 do the same under them,
# so that all four read ports open onto the compare logic.
set tag_width [width_of [lindex $tag_macros 0 1]]
set tag_height [height_of [lindex $tag_macros 0 1]]
set tag_channel 16.0
set tag_center [expr { $core_lx + 0.36 * $core_width }]
set pair_gap 6.0
set band_spare [expr { $row_y - $core_ly - 2 * $tag_height - $pair_gap }]
if { $band_spare < 4.0 } {
  error [format "the band below the bank row is too low for the tag pairs (%.2f um spare)" $band_spare]
}
set tag_top [expr { $row_y - $band_spare / 2 }]
foreach entry $tag_macros {
  lassign $entry way inst
  set y [expr { $tag_top - $tag_height - ($way / 2) * ($tag_height + $pair_gap) }]
  if { $way % 2 == 0 } {
    place_macro -macro_name [$inst getName] -location [list [expr { $tag_center - $tag_channel / 2 - $tag_width }] $y] \
      -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr { $tag_center + $tag_channel / 2 }] $y] -orientation R0
  }
}

# Merged-load macro east of the CAM, level with the tag stage, its pins facing the CAM
set list_macro [lindex $list_macros 0]
set list_x [expr { $core_lx + 0.60 * $core_width }]
set list_y [expr { $tag_top - $tag_height - $pair_gap / 2 - [height_of $list_macro] / 2 }]
place_macro -macro_name [$list_macro getName] -location [list $list_x $list_y] -orientation R0

# Report the placement
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts [format "Macro: %-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}
