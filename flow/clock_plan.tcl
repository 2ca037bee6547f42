# Tunduru-L1D core clock structure

namespace eval ::clock_plan {
  variable region_width 0
  variable region_height 0
  variable origin {0 0}
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable serial 0
  variable taps {}
  variable levels {}
}

proc ::clock_plan::is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc ::clock_plan::is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc ::clock_plan::output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Centre of a pin, for a macro's clock pin, or of a cell
proc ::clock_plan::point_of { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set box [$iterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Move a point off the macros to the nearest edge of their halo
# A clock cell made on top of a macro is moved about 10 um by legalization, after its size and
# its wires were chosen for the place where it was made.
proc ::clock_plan::outside_macros { x y } {
  variable block
  variable dbu
  variable macro_boxes
  if { ![info exists macro_boxes] } {
    set halo [expr { round(2.0 * $dbu) }]
    set macro_boxes {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box xMax] + $halo }] \
          [expr { [$box yMin] - $halo }] [expr { [$box yMax] + $halo }]]
      }
    }
  }
  foreach box $macro_boxes {
    lassign $box x0 x1 y0 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set moves [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
        [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Make a clock cell centred on a point inside the core
proc ::clock_plan::cell { master_name prefix x y } {
  variable block
  variable serial
  incr serial
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "clock plan: no cell $master_name"
  }
  lassign [outside_macros $x $y] x y
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0))) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0))) }]
  set inst [odb::dbInst_create $block $master ${prefix}_$serial]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::clock_plan::net { name } {
  variable block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Hang a list of pins on a new net driven by a cell's output
proc ::clock_plan::drive { inst iterms } {
  set output [output_of $inst]
  set net [net [$inst getName]_net]
  $output connect $net
  foreach iterm $iterms {
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $net
}

# Every sink of the core clock with the gates above it
# A sink is a register's or a macro's clock pin. Buffers are looked through.
proc ::clock_plan::sinks { net chain } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend found {*}[sinks [[$inst findITerm GCLK] getNet] [concat $chain [list $inst]]]
    } elseif { [is_buffer $inst] } {
      lappend found {*}[sinks [[$inst findITerm Y] getNet] $chain]
    } else {
      lappend found [list $iterm $chain]
    }
  }
  return $found
}

# Fold a nested gate into one gate on the clock port
# The nested gate's enable becomes the AND of both enables. Its latch then opens with the root
# clock instead of the outer gate's clock, and the registers below see the same pulses.
proc ::clock_plan::fold { outer inner } {
  variable block
  set name clock_fold_[string map {. _ / _ \\ {} [ _ ] _} [$inner getName]]
  set and [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_FOLD_CELL)] $name]
  lassign [$inner getLocation] x y
  $and setLocation $x $y
  $and setPlacementStatus PLACED
  set enable [$inner findITerm ENA]
  set inner_enable [$enable getNet]
  $enable disconnect
  [$and findITerm A] connect [[$outer findITerm ENA] getNet]
  [$and findITerm B] connect $inner_enable
  set net [odb::dbNet_create $block ${name}_enable]
  [$and findITerm Y] connect $net
  $enable connect $net
}

# Halve a list of {x y item} entries along its longer side until each part is within bounds
proc ::clock_plan::bisect { items most span } {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $items] <= 1 || ([llength $items] <= $most && $width + $height <= $span) } {
    return [list $items]
  }
  set sorted [lsort -real -index [expr { $width >= $height ? 0 : 1 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [bisect [lrange $sorted 0 [expr { $half - 1 }]] $most $span] \
    [bisect [lrange $sorted $half end] $most $span]]
}

proc ::clock_plan::centroid { items } {
  set x [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / double([llength $items]) }]
  set y [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double([llength $items]) }]
  return [list $x $y]
}

# Build one H-tree node over a box of regions, or its tap at the bottom
# Each node is a buffer at the centre of its box that drives the buffers at the centres of its two
# halves, so every tap is the same number of cells and the same length of wire from the root.
proc ::clock_plan::node { column0 row0 column1 row1 depth occupied } {
  variable taps
  variable levels
  variable region_width
  variable region_height
  variable origin
  set x [expr { [lindex $origin 0] + ($column0 + $column1) / 2.0 * $region_width }]
  set y [expr { [lindex $origin 1] + ($row0 + $row1) / 2.0 * $region_height }]
  if { $column1 - $column0 == 1 && $row1 - $row0 == 1 } {
    set key [list $column0 $row0]
    if { ![dict exists $occupied $key] } {
      return NULL
    }
    set tap [cell $::env(CLOCK_TAP_CELL) clktap $x $y]
    drive $tap {}
    dict set taps $key $tap
    dict lappend levels $depth $tap
    return $tap
  }
  set columns [expr { $column1 - $column0 }]
  set rows [expr { $row1 - $row0 }]
  if { $columns >= $rows && $columns > 1 } {
    set middle [expr { $column0 + $columns / 2 }]
    set halves [list [list $column0 $row0 $middle $row1] [list $middle $row0 $column1 $row1]]
  } else {
    set middle [expr { $row0 + $rows / 2 }]
    set halves [list [list $column0 $row0 $column1 $middle] [list $column0 $middle $column1 $row1]]
  }
  set children {}
  foreach half $halves {
    set child [node {*}$half [expr { $depth + 1 }] $occupied]
    if { $child ne "NULL" } {
      lappend children [$child findITerm A]
    }
  }
  if { [llength $children] == 0 } {
    return NULL
  }
  set buffer [cell $::env(CLOCK_TREE_CELL) clktree $x $y]
  drive $buffer $children
  dict lappend levels $depth $buffer
  return $buffer
}

proc ::clock_plan::run {} {
  variable block
  variable dbu
  variable taps
  variable levels
  set taps {}
  set levels {}

  # Collect the sinks below the clock port
  set port_net [[$block findBTerm clk] getNet]
  set sinks [sinks $port_net {}]
  set gates {}
  foreach inst [$block getInsts] {
    if { [is_gate $inst] } {
      lappend gates $inst
    }
  }
  puts [format "Clock plan: %d sinks on clk" [llength $sinks]]

  # Fold nested gates into one level
  set folded [dict create]
  set entries {}
  foreach entry $sinks {
    lassign $entry iterm chain
    if { [llength $chain] > 2 } {
      error "clock plan: [[$iterm getInst] getName] sits below [llength $chain] gates"
    }
    if { [llength $chain] == 2 } {
      lassign $chain outer inner
      if { ![dict exists $folded [$inner getName]] } {
        fold $outer $inner
        dict set folded [$inner getName] 1
      }
      set chain [list $inner]
    }
    lappend entries [list $iterm [lindex $chain 0]]
  }
  puts [format "Clock plan: %d nested gates folded" [dict size $folded]]

  # Group the sinks by gate and region
  # Each region is one tap of the H-tree. A gate gets a copy in every region that holds its
  # registers, so no gate drives wire beyond its region.
  set core [$block getCoreArea]
  set columns $::env(CLOCK_TAP_COLUMNS)
  set rows $::env(CLOCK_TAP_ROWS)
  variable region_width [expr { double([$core dx]) / $columns }]
  variable region_height [expr { double([$core dy]) / $rows }]
  variable origin [list [$core xMin] [$core yMin]]
  set groups [dict create]
  foreach entry $entries {
    lassign $entry iterm gate
    lassign [point_of $iterm] x y
    set column [expr { max(0, min($columns - 1, int(($x - [$core xMin]) / $region_width))) }]
    set row [expr { max(0, min($rows - 1, int(($y - [$core yMin]) / $region_height))) }]
    set key [list $column $row]
    dict lappend groups [list $gate $key] [list $x $y $iterm]
  }

  # Build the H-tree down to the occupied regions
  set occupied [dict create]
  dict for {group items} $groups {
    dict set occupied [lindex $group 1] 1
  }
  set root [node 0 0 $columns $rows 1 $occupied]

  # Feed the H-tree from the clock pin with repeaters every CLOCK_FEED_SPAN
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  lassign [point_of [$root findITerm A]] root_x root_y
  set distance [expr { abs($root_x - $pin_x) + abs($root_y - $pin_y) }]
  set stages [expr { max(1, int(ceil($distance / ($::env(CLOCK_FEED_SPAN) * $dbu)))) }]
  set load [$root findITerm A]
  for { set stage [expr { $stages - 1 }] } { $stage >= 0 } { incr stage -1 } {
    set fraction [expr { double($stage) / $stages }]
    set buffer [cell $::env(CLOCK_TREE_CELL) clkfeed \
      [expr { $pin_x + ($root_x - $pin_x) * $fraction }] [expr { $pin_y + ($root_y - $pin_y) * $fraction + ($stage == 0 ? 1000 : 0) }]]
    drive $buffer [list $load]
    dict lappend levels [expr { $stage - $stages + 1 }] $buffer
    set load [$buffer findITerm A]
  }
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  $load connect $port_net

  # Copy each gate into the regions of its registers and give every copy its leaves
  # The registers of a gate in one region are cut into leaf clusters, and the clusters into parts
  # of at most CLOCK_GATE_LEAVES, one gate copy each. Ungated registers get a buffer at the gate
  # level, so every sink sees the same number of cells below its tap.
  set copies 0
  set leaves 0
  set used_gates [dict create]
  set region_cells [dict create]
  dict for {group items} $groups {
    lassign $group gate key
    set macro [[[[lindex $items 0 2] getInst] getMaster] isBlock]
    set clusters [expr { $macro ? [lmap item $items { list $item }] : \
      [bisect $items $::env(CLOCK_LEAF_SINKS) [expr { $::env(CLOCK_LEAF_SPAN) * $dbu }]] }]
    set centres [lmap cluster $clusters { concat [centroid $cluster] [list $cluster] }]
    foreach part [bisect $centres $::env(CLOCK_GATE_LEAVES) 1e12] {
      lassign [centroid $part] x y
      if { $gate eq "" } {
        set driver [cell $::env(CLOCK_UNGATED_CELL) clkfree $x $y]
      } elseif { ![dict exists $used_gates [$gate getName]] } {
        set driver $gate
        dict set used_gates [$gate getName] 1
        $driver setLocation [expr { round($x) }] [expr { round($y) }]
      } else {
        set driver [cell [[$gate getMaster] getName] clkgate $x $y]
        [$driver findITerm ENA] connect [[$gate findITerm ENA] getNet]
        [$driver findITerm SE] connect [[$gate findITerm SE] getNet]
        incr copies
      }
      dict lappend region_cells $key [list $x $y $driver]
      dict lappend levels gate $driver

      set leaf_inputs {}
      foreach centre $part {
        set cluster [lindex $centre 2]
        set leaf [cell [expr { $macro ? $::env(CLOCK_MACRO_LEAF_CELL) : $::env(CLOCK_LEAF_CELL) }] clkleaf {*}[lrange $centre 0 1]]
        drive $leaf [lmap item $cluster { lindex $item 2 }]
        lappend leaf_inputs [$leaf findITerm A]
        dict lappend levels leaf $leaf
        incr leaves
      }
      set output [output_of $driver]
      if { [$output getNet] ne "NULL" } {
        set old [$output getNet]
        $output disconnect
        if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
          odb::dbNet_destroy $old
        }
      }
      drive $driver $leaf_inputs
    }
  }

  # Spread each tap over branch buffers of at most CLOCK_BRANCH_LOADS gate cells
  # A tap that drove 51 gate cells directly came 45 ps after one that drove 4. Every region gets
  # at least one branch buffer, so the depth stays the same everywhere.
  set branches 0
  dict for {key cells} $region_cells {
    set tap [dict get $taps $key]
    set branch_inputs {}
    foreach part [bisect $cells $::env(CLOCK_BRANCH_LOADS) 1e12] {
      set branch [cell $::env(CLOCK_BRANCH_CELL) clkbranch {*}[centroid $part]]
      set inputs {}
      foreach entry $part {
        set driver [lindex $entry 2]
        set input [expr { [is_gate $driver] ? [$driver findITerm CLK] : [$driver findITerm A] }]
        if { [$input getNet] ne "NULL" } {
          $input disconnect
        }
        lappend inputs $input
      }
      drive $branch $inputs
      lappend branch_inputs [$branch findITerm A]
      dict lappend levels branch $branch
      incr branches
    }
    set net [[output_of $tap] getNet]
    foreach input $branch_inputs {
      $input connect $net
    }
  }

  # Remove the gates that lost every register to their copies
  set removed 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if { $net ne "NULL" && [llength [$net getITerms]] == 1 && ![dict exists $used_gates [$gate getName]] } {
      set clock [[$gate findITerm CLK] getNet]
      foreach iterm [$gate getITerms] {
        if { [$iterm getNet] ne "NULL" } {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $net
      incr removed
    }
  }
  foreach net [$block getNets] {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }

  set counts {}
  foreach level [lsort [dict keys $levels]] {
    lappend counts "$level: [llength [dict get $levels $level]]"
  }
  puts [format "Clock plan: %d taps, %d branches, %d gate copies, %d leaves, %d outer gates removed; cells per level %s" \
    [dict size $taps] $branches $copies $leaves $removed [join $counts ", "]]
}

# Size each clock cell so that its registers' mean arrival meets the mean of all
# Cells are taken level by level from the taps down, since a cell's offset includes the offsets of
# the cells above it. Every size of a level is tried on all its cells at once and each cell keeps
# the size that brings it nearest the target at both corners. Resizing drops the wire parasitics
# of the nets on a cell, so they are estimated again before every reading. Delay is not monotonic in size: a BUFx24 driving two branch buffers is 15 ps slower
# than a BUFx16f.
namespace eval ::clock_plan {
  variable sizes {
    BUF {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
      BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
    ICG {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
  }
  variable target {}
}

# Clock cell above a pin, or NULL at the port
proc ::clock_plan::driver_of { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return NULL
  }
  set driver [$net getFirstOutput]
  return [expr { $driver eq "NULL" ? "NULL" : [$driver getInst] }]
}

proc ::clock_plan::input_of { inst } {
  return [expr { [is_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A] }]
}

proc ::clock_plan::level_of { inst } {
  set name [$inst getName]
  if { [string match clktap* $name] } {
    return tap
  } elseif { [string match clkbranch* $name] } {
    return branch
  } elseif { [string match clkleaf* $name] } {
    return leaf
  } elseif { [is_gate $inst] || [string match clkfree* $name] } {
    return gate
  }
  return other
}

# Mean offset of the registers below each tap, branch, gate and leaf, at each corner
# The fast corner's offset is scaled by the ratio of the mean latencies, so both are in slow-corner
# picoseconds and a cell's error is the larger of the two.
proc ::clock_plan::offsets {} {
  variable target
  lassign [::clock_arrival::measure clk] name pins means
  if { [llength $target] == 0 } {
    set target $means
  }
  set scale [expr { [dict get $target slow] / [dict get $target fast] }]
  set sums [dict create]
  set sinks {}
  dict for {pin corners} $pins {
    lappend sinks [sta::sta_to_db_pin $pin] $corners
  }
  lappend sinks {*}[macro_arrivals]
  foreach {iterm corners} $sinks {
    set slow [expr { [dict get $corners slow] - [dict get $target slow] }]
    set fast [expr { ([dict get $corners fast] - [dict get $target fast]) * $scale }]
    set inst [driver_of $iterm]
    while { $inst ne "NULL" && [level_of $inst] ne "other" } {
      dict lappend sums [$inst getName] [list $slow $fast]
      set inst [driver_of [input_of $inst]]
    }
  }
  return [dict map {name values} $sums {
    set count [llength $values]
    list [expr { [tcl::mathop::+ {*}[lmap value $values { lindex $value 0 }]] / $count }] \
      [expr { [tcl::mathop::+ {*}[lmap value $values { lindex $value 1 }]] / $count }]
  }]
}

proc ::clock_plan::error_of { offset } {
  return [expr { max(abs([lindex $offset 0]), abs([lindex $offset 1])) }]
}

# Arrival of the core clock at each macro clock pin, as {iterm {corner seconds}} pairs
proc ::clock_plan::macro_arrivals {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK" } {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if { [dict exists $arrival clk] } {
        lappend found $iterm [dict get $arrival clk]
      }
    }
  }
  return $found
}

proc ::clock_plan::balance { label rounds parasitics } {
  variable sizes
  variable target
  set block [ord::get_db_block]
  set smallest {tap 3 branch 3 gate 0 leaf 2}
  for { set round 1 } { $round <= $rounds } { incr round } {
    foreach level {tap branch gate leaf} {
      set target {}
      set cells {}
      set worst 0.0
      set tried [dict create]
      estimate_parasitics $parasitics
      dict for {name offset} [offsets] {
        set inst [$block findInst $name]
        if { [level_of $inst] eq $level } {
          lappend cells $inst
          dict set tried $name [list [list [error_of $offset] [[$inst getMaster] getName]]]
          set worst [expr { max($worst, [error_of $offset]) }]
        }
      }

      # Try each size on every cell of the level
      for { set index [dict get $smallest $level] } { $index < 9 } { incr index } {
        set count 0
        foreach inst $cells {
          set family [dict get $sizes [expr { [is_gate $inst] ? "ICG" : "BUF" }]]
          if { $index < [llength $family] } {
            replace_cell [sta::find_instance [$inst getName]] [lindex $family $index]
            incr count
          }
        }
        if { $count == 0 } {
          break
        }
        estimate_parasitics $parasitics
        dict for {name offset} [offsets] {
          if { [dict exists $tried $name] } {
            dict lappend tried $name [list [error_of $offset] [[[$block findInst $name] getMaster] getName]]
          }
        }
      }

      # Keep the smallest size within 2 ps of the best
      # The branch buffers are the largest share of the clock power that never stops, so a
      # stronger cell must earn its place.
      set after 0.0
      foreach inst $cells {
        set family [dict get $sizes [expr { [is_gate $inst] ? "ICG" : "BUF" }]]
        set results [dict get $tried [$inst getName]]
        set best [tcl::mathfunc::min {*}[lmap result $results { lindex $result 0 }]]
        set chosen ""
        foreach result [lsort -integer -index 2 [lmap result $results { concat $result [lsearch $family [lindex $result 1]] }]] {
          lassign $result error master
          if { $error <= $best + 2e-12 } {
            set chosen $master
            set after [expr { max($after, $error) }]
            break
          }
        }
        replace_cell [sta::find_instance [$inst getName]] $chosen
      }
      estimate_parasitics $parasitics
      puts [format "Clock balance %s round %d %s: %d cells, worst offset %.1f ps before, %.1f ps expected" \
        $label $round $level [llength $cells] [expr { $worst * 1e12 }] [expr { $after * 1e12 }]]
    }
  }
  set target {}
}
