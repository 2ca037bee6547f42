# Tunduru-L1D M7 reservation and bump feed points

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set m9 [$tech findLayer M9]

# Collect the strap shapes of one supply net on one layer
proc strap_boxes { net_name layer } {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Reserve a third of the M7 tracks in every band between M7 straps
# The compute unit routes its buses there. Each blockage runs the full height of the die in the
# middle of its band, so the straps keep their vias to M6 and M8.
set track_pitch [$m7 getPitch]
set edges [list [$die xMin]]
foreach box [lsort -integer -index 0 [concat [strap_boxes VDD $m7] [strap_boxes VSS $m7]]] {
  lappend edges [lindex $box 0] [lindex $box 2]
}
lappend edges [$die xMax]
set reserved_tracks 0
set free_tracks 0
foreach {band_low band_high} $edges {
  set tracks [expr { ($band_high - $band_low) / $track_pitch }]
  if { $tracks < 3 } {
    continue
  }
  set reserved [expr { int(ceil($tracks / 3.0)) }]
  set middle [expr { ($band_low + $band_high) / 2 }]
  set low [expr { $middle - $reserved * $track_pitch / 2 }]
  odb::dbObstruction_create $block $m7 $low [$die yMin] [expr { $low + $reserved * $track_pitch }] [$die yMax]
  incr reserved_tracks $reserved
  incr free_tracks $tracks
}
puts [format "M7 reservation: %d of %d tracks between straps (%.1f%%)" $reserved_tracks $free_tracks \
  [expr { 100.0 * $reserved_tracks / $free_tracks }]]

# Write the bump feed points for static IR analysis
# Bumps of each rail stand on a 50 um grid, VSS offset by half a pitch in both directions, and each
# bump feeds the M9 straps of its net under its 16 um pad at three heights.
set pitch [expr { $::env(BUMP_PITCH) * $dbu }]
set pad [expr { 8 * $dbu }]
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach {net offset} [list VDD 0.5 VSS 1.0] {
  set points {}
  set straps [strap_boxes $net $m9]
  for { set bump_x [expr { int($offset * $pitch) }] } { $bump_x < [$die xMax] } { incr bump_x $pitch } {
    for { set bump_y [expr { int($offset * $pitch) }] } { $bump_y < [$die yMax] } { incr bump_y $pitch } {
      foreach box $straps {
        lassign $box x1 y1 x2 y2
        set x [expr { ($x1 + $x2) / 2 }]
        if { $x < $bump_x - $pad || $x > $bump_x + $pad } {
          continue
        }
        foreach dy [list -$pad 0 $pad] {
          set y [expr { $bump_y + $dy * 3 / 4 }]
          if { $y > $y1 && $y < $y2 } {
            lappend points [format {["M9", %.3f, %.3f]} [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
          }
        }
      }
    }
  }
  if { ![llength $points] } {
    error "no M9 $net strap lies under a bump"
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "Bumps: [llength $points] feed points on $net"
}
close $sources
