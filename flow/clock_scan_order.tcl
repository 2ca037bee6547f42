# Tunduru-L1D scan chain order along the clock leaves

namespace eval ::scan_order {}

proc ::scan_order::pin_of { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ::scan_order::distance { ax ay bx by } {
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Next scan input after a net, through buffers and inverters
proc ::scan_order::next_stage { net depth } {
  if { $depth > 32 } {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDFH* $master] && $pin eq "SI" } {
      lappend found $iterm
    } elseif { $pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend found {*}[next_stage $output [expr { $depth + 1 }]]
      }
    }
  }
  return $found
}

# Order a chain's flops leaf by leaf, nearest first
# Consecutive flops on one leaf net see almost no skew, so their shift paths need no hold buffers.
proc ::scan_order::order { flops start_x start_y } {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set x $start_x
  set y $start_y
  set ordered {}
  while { [dict size $groups] } {
    set best_group ""
    set best_distance -1
    dict for {leaf members} $groups {
      foreach flop $members {
        lassign [$flop getLocation] fx fy
        set reach [distance $x $y $fx $fy]
        if { $best_distance < 0 || $reach < $best_distance } {
          set best_group $leaf
          set best_distance $reach
        }
      }
    }
    set members [dict get $groups $best_group]
    dict unset groups $best_group
    while { [llength $members] } {
      set best_index 0
      set best_distance -1
      set index 0
      foreach flop $members {
        lassign [$flop getLocation] fx fy
        set reach [distance $x $y $fx $fy]
        if { $best_distance < 0 || $reach < $best_distance } {
          set best_index $index
          set best_distance $reach
        }
        incr index
      }
      set flop [lindex $members $best_index]
      set members [lreplace $members $best_index $best_index]
      lappend ordered $flop
      lassign [$flop getLocation] x y
    }
  }
  return $ordered
}

# Follow each chain from its scan input
set block [ord::get_db_block]
set chains {}
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set flops {}
  while { 1 } {
    set next [::scan_order::next_stage $net 0]
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 } {
      error "scan chain $chain forks after [llength $flops] flops"
    }
    set flop [[lindex $next 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if { [llength $flops] == 0 } {
    error "scan chain $chain has no flop after scan_in\[$chain\]"
  }
  lappend chains $flops
}

# Find the buffer input that takes a chain's last flop toward its scan output
proc ::scan_order::tail { block chain } {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      return $tail
    }
    if { ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
      break
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  error "scan_out\[$chain\] is not driven from a scan flop through buffers"
}

# Count the leaf changes along the chains before and after
proc ::scan_order::leaf_changes { flops } {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if { $previous ne "" && $leaf ne $previous } {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Stitch each chain again in the new order
set before 0
set after 0
set dbu [$block getDbUnitsPerMicron]
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  set ordered [::scan_order::order $flops [$box xMin] [$box yMin]]
  incr before [::scan_order::leaf_changes $flops]
  incr after [::scan_order::leaf_changes $ordered]

  set previous [$scan_in getNet]
  foreach flop $ordered {
    set si [$flop findITerm SI]
    if { [$si getNet] ne $previous } {
      disconnect_pin [sta::find_net [[$si getNet] getName]] [::scan_order::pin_of $si]
      connect_pin [sta::find_net [$previous getName]] [::scan_order::pin_of $si]
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set tail [::scan_order::tail $block $chain]
  if { $tail eq "" } {
    error "scan_out\[$chain\] is driven by its last flop without a buffer"
  }
  if { [$tail getNet] ne $previous } {
    disconnect_pin [sta::find_net [[$tail getNet] getName]] [::scan_order::pin_of $tail]
    connect_pin [sta::find_net [$previous getName]] [::scan_order::pin_of $tail]
  }
}
puts "Scan order: leaf changes along the chains from $before to $after"

# Remove buffers left without a load
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" || [$output getSigType] eq "CLOCK" || [llength [$output getBTerms]] } {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      set name [$output getName]
      delete_instance [sta::find_instance [$inst getName]]
      delete_net [sta::find_net $name]
      incr removed
      set again 1
    }
  }
}
puts "Scan order: $removed buffers without a load removed"
