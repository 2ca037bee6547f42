# Tunduru-L1D clock trunk bounds (off unless CLOCK_TRUNK_FANOUT is set)
# The tree builder hangs up to 19 leaf buffers on one trunk net and lets trunk nets span up to
# 195 um (route-9's tree). The far leaves of such a net come 60 to 100 ps after the near ones, and
# their inputs saw the worst slew of the block after routing (route-8, leaf buffers of the return
# register's branch). Every trunk net is split here until it drives at most CLOCK_TRUNK_FANOUT
# tree cells within CLOCK_TRUNK_SPAN um, with the driver counted in the span. Each split gives all
# loads of a net one more buffer, so the levels below any one net stay equal.

namespace eval ::clock_trunks {
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable fanout $::env(CLOCK_TRUNK_FANOUT)
  variable span [expr { $::env(CLOCK_TRUNK_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  variable group_span [expr { $span / 2 }]
  variable buffer_cell $::env(CLOCK_TRUNK_CELL)
  variable serial 0
  variable added 0
}

proc ::clock_trunks::is_tree_cell { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match ICG* $name] }]
}

# The tree builder's dummy loads: an inverter whose output drives nothing
proc ::clock_trunks::is_dummy { inst } {
  if { ![string match CKINV* [[$inst getMaster] getName]] } {
    return 0
  }
  set output [output_of $inst]
  return [expr { $output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] <= 1 }]
}

proc ::clock_trunks::output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc ::clock_trunks::pin_of { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Every net of the clock network, top down from the clock ports
proc ::clock_trunks::tree_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk hclk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set found {}
  set seen [dict create]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    lappend found $net
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [is_tree_cell [$iterm getInst]] } {
        set output [output_of [$iterm getInst]]
        if { $output ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Half perimeter of the box around a list of {x y iterm} entries and optional extra points
proc ::clock_trunks::hpwl { items { extra {} } } {
  set xs {}
  set ys {}
  foreach item [concat $items $extra] {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

# Halve a group along its longer side until each part is small and close enough
proc ::clock_trunks::bisect { items } {
  variable fanout
  variable group_span
  if { [llength $items] <= 1 || ([llength $items] <= $fanout && [hpwl $items] <= $group_span) } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [bisect [lrange $sorted 0 [expr { $half - 1 }]]] [bisect [lrange $sorted $half end]]]
}

# Split one trunk net, again and again until it is within bounds
proc ::clock_trunks::split { net } {
  variable fanout
  variable span
  variable buffer_cell
  variable serial
  variable added
  variable dbu
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    set origin [list [$box xMin] [$box yMin]]
  } else {
    set origin [[$driver getInst] getLocation]
  }
  while { 1 } {
    set items {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { ![is_tree_cell [$iterm getInst]] && ![is_dummy [$iterm getInst]] } {
        # A net with registers or macros on it is a leaf
        return
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $x $y $iterm]
    }
    if { [llength $items] <= $fanout && [hpwl $items [list $origin]] <= $span } {
      return
    }
    set groups [bisect $items]
    if { [llength $groups] <= 1 || [llength $groups] == [llength $items] } {
      # Nothing to gain by grouping: the loads are few but far apart
      return
    }
    set name [$net getName]
    foreach group $groups {
      incr serial
      incr added
      set x [expr { round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]) }]
      set y [expr { round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]) }]
      insert_buffer -buffer_cell $buffer_cell -load_pins [lmap item $group { pin_of [lindex $item 2] }] \
        -buffer_name clktrunk_$serial -net_name clktrunk_net_$serial \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    }
    puts [format "Clock trunks: %s split into %d groups" $name [llength $groups]]
  }
}

proc ::clock_trunks::run {} {
  variable added
  variable fanout
  set added 0
  if { $fanout == 0 } {
    puts "Clock trunks: off"
    return 0
  }
  foreach net [tree_nets] {
    split $net
  }
  foreach net [tree_nets] {
    $net setSigType CLOCK
  }
  detailed_placement
  puts "Clock trunks: $added buffers added"
  return $added
}
