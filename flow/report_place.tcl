# Tunduru-L1D placement report

# Load the placement with the functional mode's own constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc constraints/func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]

# Slack and TNS over both corners
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
puts $report [format "Worst setup slack (func, worst corner) %.1f ps" [sta::time_sta_ui $worst]]
puts $report [format "Total negative slack (func, worst corner) %.1f ps" [sta::time_sta_ui $total]]
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts $report "Setup endpoints failing $failing"

# Unit of a pin: the top instance it sits in, or its port
proc pin_unit { pin } {
  if { [sta::Pin_is_top_level_port $pin] } {
    return "port"
  }
  set name [get_full_name [$pin instance]]
  if { [regexp {^(u_[a-z0-9_]+)[./]} $name -> unit] } {
    return $unit
  }
  return "top"
}

# The 20 worst endpoints with the logic they pass through
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -scenes slow] {
  lappend ends [list [$end slack] $end]
}
set ends [lrange [lsort -real -index 0 $ends] 0 19]
puts $report [format "Worst setup slack (func, slow corner) %.1f ps" [sta::time_sta_ui [lindex $ends 0 0]]]
set groups [dict create]
puts $report "\nWorst paths (slack ps, start unit > end unit, cells on the data path, cells through, start > end)"
foreach entry $ends {
  set end [lindex $entry 1]
  set path [$end path]
  set pins [$path pins]
  set start_pin [[$path start_path] pin]
  set end_pin [$end pin]
  set cells [dict create]
  set levels 0
  foreach pin $pins {
    if { [sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output" } {
      continue
    }
    if { [string match ICG* [get_name [get_property [$pin instance] liberty_cell]]] } {
      continue
    }
    set master [get_name [get_property [$pin instance] liberty_cell]]
    regsub {_ASAP7_75t_.*$} $master {} master
    dict incr cells $master
    incr levels
  }
  set through {}
  dict for {master count} $cells {
    lappend through "${count}x$master"
  }
  set slack [sta::time_sta_ui [$end slack]]
  set group "[pin_unit $start_pin] > [pin_unit $end_pin]"
  if { ![dict exists $groups $group] } {
    dict set groups $group [list 0 $slack]
  }
  dict set groups $group [list [expr { [lindex [dict get $groups $group] 0] + 1 }] [lindex [dict get $groups $group] 1]]
  puts $report [format "%8.1f  %-24s %3d  %s\n          %s > %s" $slack $group $levels [join $through " "] \
    [get_full_name $start_pin] [get_full_name $end_pin]]
}
puts $report "\nWorst paths by group (paths among the 20, worst slack ps)"
dict for {group entry} $groups {
  puts $report [format "  %-30s %3d %8.1f" $group {*}$entry]
}

# Full report of the five worst
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout capacitance slew} > $::env(REPORTS_DIR)/3_place_paths.rpt

# Utilization: cells other than fill and taps, plus macros, over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
    continue
  }
  set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
puts $report [format "\nUtilization %.1f%% (%.0f um2 of %.0f um2)" [expr { 100.0 * $used / $core_area }] \
  [expr { $used / $dbu / $dbu }] [expr { $core_area / $dbu / $dbu }]]

# Congestion as global placement estimated it
set stream [open $::env(LOG_DIR)/3_3_place_gp.log]
set placement_log [read $stream]
close $stream
if { ![regexp -line {^global_placement .*} $placement_log command] } {
  error "global placement log has no global_placement command"
}

# Report congestion only where the placer estimated it
# CI's build places without the routability-driven passes, which are what estimate it.
if { [lsearch -exact $command -routability_driven] < 0 } {
  puts $report "Congestion not estimated, because global placement ran without -routability_driven"
} else {
  set congestion [lindex [regexp -all -inline {Routability final weighted congestion: ([0-9.]+)} $placement_log] end]
  set tiles [lindex [regexp -all -inline {Number of overflowed tiles: (\d+ \([0-9.]+%\))} $placement_log] end]
  if { $congestion eq "" || $tiles eq "" } {
    error "global placement log has no congestion figures"
  }
  puts $report "Weighted congestion $congestion at the end of global placement, last overflowed tiles $tiles"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_timing.rpt]
