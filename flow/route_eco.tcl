# Tunduru-L1D repair on the routed database

# Time each step
# ORFS sources this file inside a procedure, so the step clock is a global.
set block [ord::get_db_block]
set stage_start [clock seconds]
set ::route_eco_step_start $stage_start

proc step_done { name } {
  set now [clock seconds]
  puts "route_eco: $name took [expr { $now - $::route_eco_step_start }] s"
  set ::route_eco_step_start $now
}

# Stop with a copy of the database, so that the failed step can be looked at
proc fail_stage { message } {
  set copy $::env(RESULTS_DIR)/5_3_route_eco_failed.odb
  write_db $copy
  error "route_eco: $message (database kept in $copy)"
}

# Extract a written database in a session of its own and read the wires at each corner
# Extraction rewrites the wires of every net it runs on. Run on this session's database, it made
# the router see route-6's untouched wires with more than 80,000 violations (670 without it), and
# stopped the repair's route. One read for both corners left fast-corner hold off, so each corner
# reads the file on its own.
proc extract_wires { odb } {
  set spef $::env(RESULTS_DIR)/5_3_route_eco.spef
  set script $::env(RESULTS_DIR)/5_3_route_eco_extract.tcl
  set stream [open $script w]
  puts $stream "read_db $odb"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $spef"
  close $stream
  exec $::env(OPENROAD_EXE) -exit -no_init -threads 1 $script >@ stdout 2>@ stderr
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Report slack, slew and capacitance at each corner
# Between repair and route, the changed nets are timed on the resizer's estimates.
proc report_eco_timing { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr { [sta::worst_slack_scene $scene max] * 1e12 }]
    set hold [expr { [sta::worst_slack_scene $scene min] * 1e12 }]
    set tns [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e12 }]
    set report $::env(REPORTS_DIR)/5_3_route_eco_${label}_$corner.rpt
    report_check_types -max_slew -max_capacitance -violators -scenes $corner -digits 1 > $report
    set stream [open $report]
    set misses [regexp -all -line {^\S+\s.*\(VIOLATED\)$} [read $stream]]
    close $stream
    puts [format "route_eco: %-8s %-5s setup %7.1f ps  tns %9.1f ps  hold %6.1f ps  slew and cap misses %d" \
      $label $corner $setup $tns $hold $misses]
  }
}

# Time the routed wires
extract_wires $::env(RESULTS_DIR)/5_2_route.odb
step_done extraction

# Read the constraints as after the tree
# They are read after the extracted wires, because the port delays refer to the register nearest
# the mean clock arrival. Read before them, the choice fell on a register 22 ps later at the slow
# corner, and input hold read 23 ps optimistic against sign-off.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
report_eco_timing before
step_done timing

# Record connections, masters and locked cells
proc net_pins { block } {
  set table [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set table [$net getName] [lsort $pins]
  }
  return $table
}
set pins_before [net_pins $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Lock every placed cell, so that only new and resized cells move
# Taps and macros are locked already and stay so.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair slew, capacitance and hold on the extracted wires
# Setup is left alone here, because the resizer rebuilds a net's tree from its global route while
# the router is incremental, and stopped on a routed net with RSZ-0074.
# The flow's list of cells not to use holds here too. The filler step that sources this file does not
# apply it, and in route-11 slew repair put HB1xp67 delay cells in as wire buffers (wire22992 to
# wire22999), one of which left 512.9 ps of slew at its loads.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose

# Put delay cells in front of the pins that hold repair left
# repair_timing gave up (RSZ-0064) on a fill input at the slow corner, 6 ps short, in the first run
# on route-6's database. A delay cell goes in front of the failing pin alone, and only where the pin
# keeps 100 ps of setup slack. Without -buffer_name, insert_buffer crashed (signal 11) naming it.
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set delayed 0
for { set round 1 } { $round <= 3 } { incr round } {
  set pins {}
  set targets {}
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [[$path_end vertex] pin]
  }

  # Read setup slack only once every endpoint pin is taken from its path end
  # A slack query updates the timing and frees the path ends found before it, and reading the next
  # one after it stopped OpenROAD on an assertion inside the timer on route-10's database.
  foreach pin $ends {
    set name [get_full_name $pin]
    if { [string first / $name] < 0 || $name in $pins } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { [string is double -strict $setup] && $setup < 100 } {
      puts "route_eco: $name left with a hold miss, setup slack $setup ps"
      continue
    }
    lappend pins $name
    lappend targets $pin
  }
  if { [llength $targets] == 0 } {
    break
  }
  foreach pin $targets {
    incr delayed
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name route_eco_delay_$delayed \
      -net_name route_eco_delay_net_$delayed
  }
}
puts "route_eco: $delayed delay cells put in front of hold misses"
step_done repair

# Release the resized cells and place the new ones
set added 0
set resized 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] } {
    incr added
  } elseif { [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    incr resized
    $inst setPlacementStatus PLACED
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend changed [$net getName]
    }
  }
}
puts "route_eco: $added cells added, $resized resized"
detailed_placement
foreach inst $locked {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
report_eco_timing repaired
step_done placement

# Remove the wires of every changed net and route them again
dict for {name pins} [net_pins $block] {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
    lappend changed $name
  }
}
set changed [lsort -unique $changed]
foreach name $changed {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_eco: [llength $changed] nets to route again"
global_route -end_incremental
step_done "global route"

# Check that every signal net keeps its wires or has a global route to follow
proc open_nets { block } {
  set open {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"
        && [llength [$net getGuides]] == 0 } {
      lappend open [$net getName]
    }
  }
  return $open
}
set open [open_nets $block]
if { [llength $open] > 0 } {
  fail_stage "[llength $open] nets have neither wires nor a global route, among them [lrange $open 0 4]"
}

# Take the tree's non-default rules off the clock nets before the route
# Read back from a routed database, the router checks a rule's doubled spacing between a clock net
# and the pins of the cells on it, which it did not do when it routed the net. On the platform's gcd
# example its first pass on the untouched routed database leaves 4 metal spacing violations on M1,
# all on the tree's root net, and 0 once the rule is off; on route-10's routed database 2,960 of the
# first pass's 3,115 violations involve a clock net (record "Detailed route time on route-10's
# database"). The clock wires keep the spacing they were routed with, since only the changed nets
# lose their wires, and a changed net that carried a rule stops the stage.
set ruled 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] eq "NULL" } {
    continue
  }
  if { [$net getName] in $changed } {
    fail_stage "changed net [$net getName] carries the non-default rule [[$net getNonDefaultRule] getName]"
  }
  $net setNonDefaultRule NULL
  incr ruled
}
puts "route_eco: non-default rule taken off $ruled clock nets"

# Route the changed nets in detail
# On a routed block the router can stop with DRT-1231 on a pin of a net that was not touched,
# whose old wires block the new access point. That net's wires are removed and the route is run
# again, at most four times.
set drc_report $::env(REPORTS_DIR)/5_3_route_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
for { set attempt 1 } { 1 } { incr attempt } {
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$route_args } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if { $message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 4 } {
    fail_stage "detailed route failed on attempt $attempt: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      fail_stage "DRT-1231 names pin $pin, which is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      fail_stage "DRT-1231 names pin $pin, which has no net"
    }
    set net [$iterm getNet]
    puts "route_eco: DRT-1231 on $pin, removing the wires of [$net getName]"
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
step_done "detailed route"

# Check the route: no violation, every net routed, no antenna
if { ![file exists $drc_report] } {
  fail_stage "the router wrote no violation report"
}
set stream [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
set drvs [drt::detailed_route_num_drvs]
puts "route_eco: $violations violations in the report, $drvs from the router"
if { $violations > 0 || $drvs > 0 } {
  fail_stage "the router left $drvs violations, see $drc_report"
}
if { ![design_is_routed] } {
  fail_stage "the repaired design has unrouted nets"
}

# Check that no net lacks a global route
set unguided {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
}
if { [llength $unguided] > 0 } {
  fail_stage "[llength $unguided] nets have no global route after the repair, among them [lrange $unguided 0 4]"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_route_eco_antennas.log]
if { $antennas > 0 } {
  fail_stage "$antennas antenna violations after the route"
}

# Time the repaired wires
set copy $::env(RESULTS_DIR)/5_3_route_eco.odb
write_db $copy
extract_wires $copy
file delete $copy
report_eco_timing after
step_done "second extraction"
puts "route_eco: stage took [expr { [clock seconds] - $stage_start }] s"
