# Tunduru-L1D clock leaf reach

namespace eval ::clock_leaves {
  variable reach [expr { $::env(CLOCK_LEAF_REACH) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  variable most_sinks 24
  variable serial 0
  variable emptied {}
}

proc ::clock_leaves::is_register { iterm } {
  set name [[[$iterm getInst] getMaster] getName]
  return [expr { [string match SDF* $name] || [string match DFF* $name] }]
}

proc ::clock_leaves::is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc ::clock_leaves::pin_of { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ::clock_leaves::distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

proc ::clock_leaves::sinks { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# Tree buffers on a net, not counting the tree builder's dummy loads
proc ::clock_leaves::drives_buffers { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
      set output [[$iterm getInst] findITerm Y]
      if { [$output getNet] ne "NULL" && [sinks [$output getNet]] > 0 } {
        return 1
      }
    }
  }
  return 0
}

# Move a register's clock pin to another net
proc ::clock_leaves::move { iterm net } {
  variable emptied
  lappend emptied [[$iterm getNet] getName]
  disconnect_pin [sta::find_net [[$iterm getNet] getName]] [pin_of $iterm]
  connect_pin [sta::find_net [$net getName]] [pin_of $iterm]
}

# Find the registers beyond reach of their clock driver
# A register on a net that also feeds tree buffers always moves, because it sees the trunk's edge
# at the end of a long wire. Leaf nets whose driver is not a buffer (a gate driving its registers
# directly) have no siblings to share and are only counted.
set block [ord::get_db_block]
set far {}
set unmovable 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set trunk [::clock_leaves::drives_buffers $net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || ![::clock_leaves::is_register $iterm] } {
      continue
    }
    if { !$trunk && [::clock_leaves::distance [$iterm getInst] [$driver getInst]] <= $::clock_leaves::reach } {
      continue
    }
    if { $trunk } {
      set parent $net
    } elseif { [::clock_leaves::is_buffer [$driver getInst]] } {
      set parent [[[$driver getInst] findITerm A] getNet]
    } else {
      incr unmovable
      continue
    }
    lappend far $iterm $parent
  }
}
puts "Clock leaves: [expr { [llength $far] / 2 }] registers beyond [expr { $::clock_leaves::reach / [$block getDbUnitsPerMicron] }] um of their driver, $unmovable under a gate's own net"

# Move each to the nearest leaf buffer on the same parent net
set orphans [dict create]
set moved 0
foreach {iterm parent} $far {
  set best ""
  set best_distance $::clock_leaves::reach
  foreach load [$parent getITerms] {
    if { ![$load isInputSignal] || ![::clock_leaves::is_buffer [$load getInst]] } {
      continue
    }
    set leaf [[[$load getInst] findITerm Y] getNet]
    if { $leaf eq "NULL" || [::clock_leaves::drives_buffers $leaf] || [::clock_leaves::sinks $leaf] >= $::clock_leaves::most_sinks } {
      continue
    }
    set reach [::clock_leaves::distance [$iterm getInst] [$load getInst]]
    if { $reach <= $best_distance && $leaf ne [$iterm getNet] } {
      set best $leaf
      set best_distance $reach
    }
  }
  if { $best ne "" } {
    ::clock_leaves::move $iterm $best
    incr moved
  } else {
    dict lappend orphans [$parent getName] $iterm
  }
}

# Group the rest for new leaf buffers on the parent net
# A new buffer is a sibling of the old leaf buffer, so its registers keep their number of stages.
set groups {}
dict for {parent_name group} $orphans {
  set parent [$block findNet $parent_name]
  set cell ""
  foreach load [$parent getITerms] {
    if { [$load isInputSignal] && [::clock_leaves::is_buffer [$load getInst]] } {
      set cell [[[$load getInst] getMaster] getName]
      break
    }
  }
  if { $cell eq "" } {
    set cell [[[[$parent getFirstOutput] getInst] getMaster] getName]
  }
  while { [llength $group] } {
    set seed [lindex $group 0]
    set members {}
    set rest {}
    foreach iterm $group {
      if { [llength $members] < $::clock_leaves::most_sinks
           && [::clock_leaves::distance [$iterm getInst] [$seed getInst]] <= $::clock_leaves::reach } {
        lappend members $iterm
      } else {
        lappend rest $iterm
      }
    }
    # Keep only the registers within reach of the buffer's place
    # The centre of registers within reach of the seed is within reach of the seed too, so the seed
    # always stays and each round takes at least one register.
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set center_x [expr { $sum_x / [llength $members] }]
    set center_y [expr { $sum_y / [llength $members] }]
    set kept {}
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      if { abs($x - $center_x) + abs($y - $center_y) <= $::clock_leaves::reach } {
        lappend kept $iterm
      } else {
        lappend rest $iterm
      }
    }
    set group $rest
    set members $kept
    foreach iterm $members {
      if { [$iterm getNet] ne $parent } {
        ::clock_leaves::move $iterm $parent
      }
    }
    lappend groups $parent_name $cell $members
  }
}

# Insert the new leaf buffers at the centre of their registers
# Small groups get smaller buffers than the tree's, to keep the tree's power down.
# The estimate must be fresh after the pins are rewired, or the insertion stops with EST-0104.
estimate_parasitics -placement
set added 0
set dbu [$block getDbUnitsPerMicron]
foreach {parent_name cell members} $groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  if { $count <= 6 } {
    set cell BUFx4_ASAP7_75t_L
  } elseif { $count <= 12 } {
    set cell BUFx8_ASAP7_75t_L
  }
  incr ::clock_leaves::serial
  insert_buffer -buffer_cell $cell -net [sta::find_net $parent_name] -load_pins [lmap iterm $members { ::clock_leaves::pin_of $iterm }] \
    -buffer_name clkleaf_$::clock_leaves::serial -net_name clkleaf_net_$::clock_leaves::serial \
    -location [list [expr { double($sum_x) / $count / $dbu }] [expr { double($sum_y) / $count / $dbu }]]
  [[lindex $members 0] getNet] setSigType CLOCK
  incr added
}
puts "Clock leaves: $moved registers moved to a nearer leaf buffer, $added leaf buffers added"

# Remove leaf buffers left without a load
set removed 0
foreach name [lsort -unique $::clock_leaves::emptied] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [::clock_leaves::sinks $net] > 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [::clock_leaves::is_buffer [$driver getInst]] } {
    delete_instance [sta::find_instance [[$driver getInst] getName]]
    delete_net [sta::find_net $name]
    incr removed
  }
}
puts "Clock leaves: $removed leaf buffers removed"
detailed_placement

# Count the registers still beyond reach
set beyond 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] ne "CLOCK" || $driver eq "NULL" } {
    continue
  }
  set trunk [::clock_leaves::drives_buffers $net]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [::clock_leaves::is_register $iterm]
         && ($trunk || [::clock_leaves::distance [$iterm getInst] [$driver getInst]] > $::clock_leaves::reach) } {
      incr beyond
    }
  }
}
puts "Clock leaves: $beyond registers left beyond reach or on a trunk net"
