# Tunduru-L1D scan chain order along the clock leaves: procedures
# flow/clock_scan_order.tcl sources this file; tests/cases/scan_order_bad.tcl reads the driver check from it.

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

# Find the pin that takes a chain's last flop toward its scan output
# Walking back from scan_out, the walk stops at the first net that feeds anything besides the path,
# so that the pin moved to the new last flop carries nothing but the scan output. In route-8 the pin
# moved was the input of a placement buffer that fed the L2 queue's data registers too, and 12
# registers took bits 11 and 13 from the wrong flops (sign-off's equivalence check).
proc ::scan_order::sinks { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc ::scan_order::tail { block chain } {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [sinks $net] > 1 } {
      if { $tail eq "" } {
        error "scan_out\[$chain\] shares its net with other loads"
      }
      return $tail
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      if { $tail eq "" } {
        error "scan_out\[$chain\] is driven by its last flop without a buffer"
      }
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

# Driver of every input pin but the scan inputs, to show that stitching moves no functional load
proc ::scan_order::drivers { block } {
  set table [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || ([string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI") } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" } {
        set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      } elseif { [llength [$net getBTerms]] } {
        set source "port [[lindex [$net getBTerms] 0] getName]"
      } else {
        set source "none"
      }
      dict set table "[$inst getName]/[[$iterm getMTerm] getName]" $source
    }
  }
  return $table
}

# Compare the drivers after stitching with those before
# Only the pins moved toward the scan outputs may change, and pins of removed buffers may go.
proc ::scan_order::check_drivers { before after moved } {
  set changed {}
  dict for {pin source} $after {
    if { $pin in $moved } {
      continue
    }
    if { ![dict exists $before $pin] } {
      lappend changed "$pin (new)"
    } elseif { [dict get $before $pin] ne $source } {
      lappend changed "$pin ([dict get $before $pin] to $source)"
    }
  }
  if { [llength $changed] } {
    error "scan stitching changed the drivers of [llength $changed] functional pins, among them [lrange $changed 0 4]"
  }
  puts "Scan order: the drivers of [dict size $after] functional pins are unchanged"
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
