# Tunduru-L1D clock gate balancing

namespace eval ::clock_balance {
  variable delay_cell BUFx2_ASAP7_75t_R
  variable stage_delay {slow 18e-12 fast 10e-12}
  variable dead_band 4e-12
  variable change_cost 3e-12
  variable pins {}
  variable target {}
  variable serial 0
}

proc ::clock_balance::is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc ::clock_balance::is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc ::clock_balance::pin_of { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Find the gate above a clock pin, or root
proc ::clock_balance::gate_above { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return @root
    }
    set inst [$driver getInst]
    if { [is_gate $inst] } {
      return [$inst getName]
    }
    if { ![is_buffer $inst] } {
      return @root
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Collect the clock pins below a net, through buffers
proc ::clock_balance::leaves { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      lappend found {*}[leaves [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Measure the mean offset of each branch at each corner
# The tree builder balances each gated net by its own delay model and leaves whole branches 30 to
# 60 ps off the mean, so every branch is measured with the port budget's own mean (clock_arrival
# in the sign-off SDC helper). A branch is the set of registers right below one gate (or the
# root), and each SRAM clock pin counts as the branch of its own gate.
proc ::clock_balance::measure { clock macro_offset } {
  variable pins
  variable target
  lassign [::clock_arrival::measure $clock] name pins means
  if { [dict size $target] } {
    set means $target
  }
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} $pins {
    set branch [gate_above [sta::sta_to_db_pin $pin]]
    dict incr counts $branch
    dict for {corner time} $corners {
      dict set sums $branch $corner \
        [expr { [dict exists $sums $branch $corner] ? [dict get $sums $branch $corner] + $time : $time }]
    }
  }
  set offsets [dict create]
  dict for {branch corners} $sums {
    dict for {corner sum} $corners {
      dict set offsets $branch $corner [expr { $sum / [dict get $counts $branch] - [dict get $means $corner] }]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || ![sta::is_clock [pin_of $iterm]] } {
        continue
      }
      set arrival [::clock_arrival::at_vertex [lindex [[pin_of $iterm] vertices] 0] rise 1]
      if { ![dict exists $arrival $name] } {
        continue
      }
      set branch [gate_above $iterm]
      dict for {corner mean} $means {
        dict set offsets $branch $corner [expr { [dict get $arrival $name $corner] - $mean - $macro_offset }]
      }
    }
  }
  return [list $offsets $means]
}

# Map every gate to the gate above it
proc ::clock_balance::parents {} {
  set parents [dict create @root @port]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_gate $inst] } {
      set parent [gate_above [$inst findITerm CLK]]
      dict set parents [$inst getName] [expr { $parent eq "@root" ? "@port" : $parent }]
    }
  }
  return $parents
}

# Arrival at a pin, per corner, midway between early and late
proc ::clock_balance::arrival { clock iterm } {
  set times [::clock_arrival::at_vertex [lindex [[pin_of $iterm] vertices] 0] rise]
  return [dict get $times $clock]
}

# Worst corner offset left after a move
proc ::clock_balance::error_of { need saving count } {
  variable stage_delay
  set error 0.0
  dict for {corner value} $need {
    set error [expr { max($error, abs($value + [dict get $saving $corner] - $count * [dict get $stage_delay $corner])) }]
  }
  return $error
}

# Plan a move for a clock pin: buffers to skip upward, then delay stages to add
# The saving of each step up is read from the timer, since a tree buffer and its wire can take
# anywhere from 15 to 45 ps.
proc ::clock_balance::plan { clock iterm need { max_up 3 } } {
  variable dead_band
  variable change_cost
  set zero [dict map {corner value} $need { expr 0.0 }]
  set still [error_of $need $zero 0]
  set best [list 0 0 $still]
  set here [arrival $clock $iterm]
  set net [$iterm getNet]
  for { set up 0 } { $up <= $max_up } { incr up } {
    if { $up > 0 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
        break
      }
      set input [[$driver getInst] findITerm A]
      set upper [arrival $clock $input]
      set saving [dict map {corner value} $here { expr { $value - [dict get $upper $corner] } }]
      set net [$input getNet]
    } else {
      set saving $zero
    }
    for { set count 0 } { $count <= 40 } { incr count } {
      set cost [expr { [error_of $need $saving $count] + $change_cost * ($up + $count) }]
      if { $cost < [lindex $best 2] } {
        set best [list $up $count $cost]
      }
    }
  }
  if { $still - [lindex $best 2] < $dead_band } {
    return {0 0}
  }
  return [lrange $best 0 1]
}

# Insert delay stages right in front of a clock pin
proc ::clock_balance::add_delay { iterm count } {
  variable delay_cell
  variable serial
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  for { set i 0 } { $i < $count } { incr i } {
    incr serial
    insert_buffer -buffer_cell $delay_cell -load_pins [pin_of $iterm] \
      -buffer_name clkdelay_$serial -net_name clkdelay_net_$serial \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
}

# Move a clock pin up by one buffer, and delete the buffer if nothing else hangs on it
proc ::clock_balance::move_up { iterm } {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
    return 0
  }
  set buffer [$driver getInst]
  set upper [[$buffer findITerm A] getNet]
  set loads 0
  foreach other [$net getITerms] {
    if { [$other isInputSignal] } {
      incr loads
    }
  }
  set net_name [$net getName]
  disconnect_pin [sta::find_net $net_name] [pin_of $iterm]
  connect_pin [sta::find_net [$upper getName]] [pin_of $iterm]
  if { $loads == 1 } {
    delete_instance [sta::find_instance [$buffer getName]]
    delete_net [sta::find_net $net_name]
  }
  return 1
}

# Shift every branch toward the mean, parents before children
# A gate with no registers of its own follows its earliest child. Children of a gate that moves wait
# for the next pass, since its move is known only once timed. Pins are moved up before any buffer
# is inserted, because the estimator needs a fresh estimate after pins are rewired.
proc ::clock_balance::pass { clock macro_offset threshold } {
  lassign [measure $clock $macro_offset] offsets means
  set parents [parents]
  set children [dict create]
  dict for {gate parent} $parents {
    dict lappend children $parent $gate
  }
  set order [list @port]
  set moved {}
  set additions {}
  set removals {}
  for { set i 0 } { $i < [llength $order] } { incr i } {
    set parent [lindex $order $i]
    if { ![dict exists $children $parent] } {
      continue
    }
    foreach gate [dict get $children $parent] {
      lappend order $gate
      if { $parent in $moved } {
        lappend moved $gate
        continue
      }
      set sources {}
      if { [dict exists $offsets $gate] } {
        lappend sources [dict get $offsets $gate]
      } elseif { [dict exists $children $gate] } {
        foreach child [dict get $children $gate] {
          if { [dict exists $offsets $child] } {
            lappend sources [dict get $offsets $child]
          }
        }
      }
      if { ![llength $sources] } {
        continue
      }
      set need [dict create]
      dict for {corner mean} $means {
        dict set need $corner [tcl::mathfunc::min {*}[lmap source $sources { expr { -[dict get $source $corner] } }]]
      }
      if { [tcl::mathfunc::max {*}[lmap value [dict values $need] { expr { abs($value) } }]] < $threshold } {
        continue
      }
      set late 0
      if { $gate eq "@root" } {
        set late [expr { [tcl::mathfunc::max {*}[dict values $need]] < 0 }]
        set iterms [root_pins $late]
      } else {
        set iterms [list [[[ord::get_db_block] findInst $gate] findITerm CLK]]
      }
      set changed 0
      foreach iterm $iterms {
        set own $need
        if { $gate eq "@root" && $late } {
          set own [register_need $iterm $means]
        }
        lassign [plan $clock $iterm $own [expr { $gate eq "@root" && $late ? 0 : 3 }]] up count
        if { $up == 0 && $count == 0 } {
          continue
        }
        set changed 1
        lappend removals $iterm $up
        lappend additions $iterm $count
        puts [format "Clock balance: %-46s up %d, %d stages for %s" $gate $up $count \
          [join [lmap {corner value} $need { format "%s %+.0f ps" $corner [expr { $value * 1e12 }] }] ", "]]
      }
      if { $changed } {
        lappend moved $gate
      }
    }
  }

  set changes 0
  return [apply_moves $removals $additions]
}

# Move pins up, then add delay, with a fresh estimate in between
proc ::clock_balance::apply_moves { removals additions } {
  set changes 0
  foreach {iterm up} $removals {
    for { set i 0 } { $i < $up } { incr i } {
      move_up $iterm
      incr changes
    }
  }
  estimate_parasitics -placement
  foreach {iterm count} $additions {
    add_delay $iterm $count
    incr changes $count
  }
  return $changes
}

# Offset of one register from the target, as a need
# Root registers are moved one by one, and each is taken by its own arrival, because moving all of
# them by the branch average left the far ones 45 ps early. They only ever get delay, never a move
# up, because a register hung on a trunk net sees the trunk's slow edge.
proc ::clock_balance::register_need { iterm means } {
  variable pins
  set corners [dict get $pins [pin_of $iterm]]
  return [dict map {corner mean} $means { expr { $mean - [dict get $corners $corner] } }]
}

# Find the pins that shift the registers on the root
# Delay goes in at the highest buffer that feeds only root registers, and a move up takes the
# registers themselves, because that buffer usually hangs on the clock port.
proc ::clock_balance::root_pins { registers } {
  variable pins
  set found {}
  foreach pin [dict keys $pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [gate_above $iterm] ne "@root" } {
      continue
    }
    if { $registers } {
      lappend found $iterm
      continue
    }
    set top $iterm
    while { 1 } {
      set driver [[$top getNet] getFirstOutput]
      if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
        break
      }
      set pure 1
      foreach leaf [leaves [$top getNet]] {
        if { [is_gate [$leaf getInst]] || [[[$leaf getInst] getMaster] isBlock] } {
          set pure 0
          break
        }
      }
      if { !$pure } {
        break
      }
      set top [[$driver getInst] findITerm A]
    }
    if { $top ni $found } {
      lappend found $top
    }
  }
  return $found
}

# Shift each leaf buffer toward the target
# Branch moves leave the leaves of one gate as far apart as their wires make them: the return
# register's 512 flops under one gate spanned 80 ps at the slow corner on route-9's tree. Each leaf
# buffer is taken by the mean of its own registers, gets delay stages in front of it when early,
# and moves up one buffer when late.
proc ::clock_balance::leaf_pass { clock threshold } {
  variable target
  lassign [::clock_arrival::measure $clock] name pins means
  if { [dict size $target] } {
    set means $target
  }
  set groups [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
      continue
    }
    dict lappend groups [[$driver getInst] getName] $pin
  }
  set removals {}
  set additions {}
  set block [ord::get_db_block]
  dict for {leaf members} $groups {
    set need [dict create]
    dict for {corner mean} $means {
      set sum 0.0
      foreach pin $members {
        set sum [expr { $sum + [dict get $pins $pin $corner] }]
      }
      dict set need $corner [expr { $mean - $sum / [llength $members] }]
    }
    if { [tcl::mathfunc::max {*}[lmap value [dict values $need] { expr { abs($value) } }]] < $threshold } {
      continue
    }
    set input [[$block findInst $leaf] findITerm A]
    lassign [plan $clock $input $need 1] up count
    if { $up == 0 && $count == 0 } {
      continue
    }
    lappend removals $input $up
    lappend additions $input $count
  }
  puts "Clock balance: [expr { [llength $additions] / 2 }] leaf buffers moved"
  return [apply_moves $removals $additions]
}

# Print the spread of register arrivals at each corner, and return the count beyond the limit
proc ::clock_balance::report { clock label limit } {
  lassign [::clock_arrival::measure $clock] name pins means
  set total 0
  dict for {corner mean} $means {
    set count 0
    set outside 0
    set low 1.0
    set high -1.0
    dict for {pin corners} $pins {
      set time [dict get $corners $corner]
      incr count
      if { abs($time - $mean) > $limit } {
        incr outside
      }
      set low [expr { min($low, $time) }]
      set high [expr { max($high, $time) }]
    }
    puts [format "Clock %s %s %s: %d registers, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps, %d beyond %.0f ps of the mean" \
      $name $label $corner $count [expr { $mean * 1e12 }] [expr { $low * 1e12 }] [expr { $high * 1e12 }] \
      [expr { ($high - $low) * 1e12 }] $outside [expr { $limit * 1e12 }]]
    incr total $outside
  }
  return $total
}

# Balance until every register is within the limit at every corner
# The target stays at the first mean, since branches chasing a mean that they move themselves
# never settle.
proc ::clock_balance::run { clock passes macro_offset } {
  variable target
  set target {}
  set outside [report $clock before 30e-12]
  set target [lindex [::clock_arrival::measure $clock] 2]
  for { set i 1 } { $i <= $passes && $outside > 0 } { incr i } {
    set changes [pass $clock $macro_offset 10e-12]
    detailed_placement
    estimate_parasitics -placement
    set outside [report $clock "pass $i" 30e-12]
    if { $changes == 0 } {
      break
    }
  }
  for { set i 1 } { $i <= $::env(CLOCK_LEAF_PASSES) } { incr i } {
    set changes [leaf_pass $clock 15e-12]
    detailed_placement
    estimate_parasitics -placement
    report $clock "leaf pass $i" 30e-12
    if { $changes == 0 } {
      break
    }
  }
}
