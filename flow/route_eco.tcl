# Tunduru-L1D repair on the routed database

# Shared procedures: step times, the failed-database copy, extraction and the timing report
set block [ord::get_db_block]
set ::route_eco_script [info script]
set stage_start [clock seconds]
source [file join [file dirname $::route_eco_script] route_eco_procs.tcl]

# Time the routed wires
extract_wires $::env(RESULTS_DIR)/5_2_route.odb
step_done extraction

# Balance the core clock on the extracted wires by the clock buffers' threshold voltage
# flow/route_eco_clock.tcl says why. It runs in a session of its own, since it reads the constraints to
# find the clock, and the constraints here are read only after it, when the port delays can refer
# to the register nearest the new mean arrival. A change of flavour keeps the cell's layout and
# pins, so no wire changes; route_eco_clock.tcl stops if a buffer it names is not in its list's flavour.
proc balance_clock_vt { odb } {
  set swaps $::env(RESULTS_DIR)/5_3_route_eco_vt.txt
  file delete $swaps
  set ::env(CLOCK_VT_ODB) $odb
  set ::env(CLOCK_VT_SPEF) $::env(RESULTS_DIR)/5_3_route_eco.spef
  set ::env(CLOCK_VT_OUT) $swaps
  exec $::env(OPENROAD_EXE) -exit -no_init -threads 1 \
    [file join [file dirname $::route_eco_script] route_eco_clock.tcl] >@ stdout 2>@ stderr
  if { ![file exists $swaps] } {
    fail_stage "the clock balance wrote no list of flavour changes"
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set stream [open $swaps]
  set count 0
  foreach line [split [string trim [read $stream]] "\n"] {
    if { $line eq "" } {
      continue
    }
    if { [llength $line] != 2 } {
      fail_stage "unreadable line in $swaps: $line"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if { $inst eq "NULL" || $master eq "NULL" } {
      fail_stage "$swaps names $name as $master_name, which the database lacks"
    }
    set old [$inst getMaster]
    if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] } {
      fail_stage "$name would change size from [$old getName] to $master_name"
    }
    if { ![$inst swapMaster $master] } {
      fail_stage "$name could not take $master_name"
    }
    incr count
  }
  close $stream
  puts "route_eco: $count clock buffers changed flavour"
}
balance_clock_vt $::env(RESULTS_DIR)/5_2_route.odb
step_done "clock balance"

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

# Whether two cells differ only in threshold voltage
# The kit's RVT, LVT and SLVT forms of a cell differ only in the implant layers of their layout.
proc same_layout { old new } {
  return [expr { [regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $old -> stem_old]
    && [regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $new -> stem_new] && $stem_old eq $stem_new }]
}

# Repair setup by threshold voltage alone
# The resizer removes the wires of every net on a cell whose flavour it changes, so this runs only
# ahead of the route, which routes those nets again. Run once more after the route, in run route-15a,
# it left the 12 nets of four cells without wires, and sign-off's routing and LVS groups failed.
# Delay cells are kept out: in the first trial of this step the resizer took an HB4xp67 that the
# repair at global route had put in for hold as a slower form of BUFx4 and made it a BUFx4 SLVT, whose
# layout and pins differ. Any change that still differs in more than the threshold voltage is undone.
proc repair_setup_vt {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set delay_cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set masters [$inst getName] $master
    if { [string match HB* $master] } {
      lappend delay_cells [$inst getName]
    }
  }
  if { [llength $delay_cells] > 0 } {
    set_dont_touch [get_cells $delay_cells]
  }
  repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap \
    -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
  if { [llength $delay_cells] > 0 } {
    unset_dont_touch [get_cells $delay_cells]
  }
  set swapped 0
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $masters $name] } {
      fail_stage "setup repair added $name ($master), though it may only change threshold voltages"
    }
    set before [dict get $masters $name]
    if { $before eq $master } {
      continue
    }
    if { [same_layout $before $master] } {
      incr swapped
    } else {
      replace_cell [sta::find_instance $name] $before
      puts "route_eco: setup repair made $name a $master from a $before, undone"
      incr undone
    }
  }
  puts "route_eco: setup repair changed the threshold voltage of $swapped cells, $undone other changes undone"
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

# Repair slew, capacitance, setup and hold on the extracted wires
# Setup is repaired only by a change of threshold voltage, which keeps each cell's layout and pins
# and so every wire and its extracted parasitics. The other setup moves are left out: the resizer
# rebuilds a net's tree from its global route while the router is incremental, and stopped on a
# routed net with RSZ-0074, and a new size loses the net's extracted wires until the route, so that
# the repair times it as no wire. ECO_SETUP_MARGIN covers the nets that slew and hold repair change
# after it, which are timed without wire until routed.
# The flow's list of cells not to use holds here too. The filler step that sources this file does not
# apply it, and in route-11 slew repair put HB1xp67 delay cells in as wire buffers (wire22992 to
# wire22999), one of which left 512.9 ps of slew at its loads.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_setup_vt

# Repair hold with delay cells in front of the failing pins
# OpenROAD's hold repair is not used here. On a routed database it times each net it splits by wire
# load models (EST-0027): in trial e2 it put two HB4xp67 on l2fill_id[0] for a miss of 2.9 ps at SS,
# 253 ps at SS once routed, and in trial e3, held to HB1xp67, it took the worst hold from -2.9 to
# -11.3 ps before it stopped with 21 buffers, four of them in one fill input. Here one HB1xp67 goes
# in front of each pin within ECO_HOLD_MARGIN of a hold miss, and again in the next round if needed,
# and only where the pin keeps 100 ps of setup slack. Without -buffer_name, insert_buffer crashed
# (signal 11) naming it.
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_R]
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set delayed 0
for { set round 1 } { $round <= 3 } { incr round } {
  set pins {}
  set targets {}
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_MARGIN)] {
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

# Put each delay cell beside the pins it drives
# Until the route, a new net has no extracted wire and is timed as no wire at all. In route-14 hold
# repair put an HB4xp67 on each of 11 fill inputs about 80 um before the input buffer it drove
# (l2fill_id[2]: 13.1 fF and 220 ps at SS once routed), and the worst setup slack fell from -53.4 to
# -114.8 ps in the route. Beside its loads a delay cell's own net is short, as timed, and the long
# wire stays on the net of the driver that drove it before. Pin positions are used, since a macro's
# origin lies up to 84 um from its input pins, and the moves are repeated so that a chain of delay
# cells ends up together beside its last load.
proc load_centre { inst } {
  set net NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
    }
  }
  if { $net eq "NULL" } {
    fail_stage "delay cell [$inst getName] drives no net"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] eq $inst } {
      continue
    }
    set point [$iterm getAvgXY]
    if { [llength $point] != 3 || ![lindex $point 0] } {
      fail_stage "no position for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] == 0 } {
    fail_stage "delay cell [$inst getName] drives no pin"
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

set delay_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] && ([string match hold* $name] || [string match route_eco_delay_* $name]) } {
    lappend delay_cells $inst
  }
}
set dbu [$block getDbUnitsPerMicron]
for { set pass 1 } { $pass <= 10 } { incr pass } {
  set moved 0
  foreach inst $delay_cells {
    lassign [load_centre $inst] x y
    lassign [$inst getLocation] old_x old_y
    if { abs($x - $old_x) + abs($y - $old_y) > $dbu } {
      $inst setLocation $x $y
      incr moved
    }
  }
  if { $moved == 0 } {
    break
  }
}
if { $moved > 0 } {
  fail_stage "delay cells still moving after 10 passes"
}
puts "route_eco: [llength $delay_cells] delay cells put beside their loads in [expr { $pass - 1 }] passes"
step_done repair

# Release the resized cells and place the new ones
# A cell that changed only its threshold voltage keeps its place and its wires.
set added 0
set resized 0
set flavours 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $masters_before $name] } {
    incr added
  } elseif { [dict get $masters_before $name] eq $master } {
    continue
  } elseif { [same_layout [dict get $masters_before $name] $master] } {
    incr flavours
    continue
  } else {
    incr resized
    $inst setPlacementStatus PLACED
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend changed [$net getName]
    }
  }
}
puts "route_eco: $added cells added, $resized resized, $flavours changed threshold voltage only"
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

# Route the changed nets in detail, each attempt in a session of its own
# On a routed block the router can stop with DRT-1231 on a pin of a net that was not touched, whose
# old wires block the new access point; that net's wires are removed and the route is run again, at
# most four times. The router keeps its design between two calls in one session and only updates it:
# in route-17 the call after DRT-1231 started from the 737 violations that the stopped call had
# found, and its 64 iterations ended on the same 737 (record "Run route-17"). So every attempt reads
# the database in a new session (flow/route_eco_route.tcl), and one stopped by DRT-1231 removes the
# named nets' wires and writes the database back for the next. The router's session held up to
# 32 GB at full size, so this session only waits for it.
set unrouted $::env(RESULTS_DIR)/5_3_route_eco_unrouted.odb
set routed $::env(RESULTS_DIR)/5_3_route_eco_routed.odb
file delete $routed
write_db $unrouted
set ::env(ROUTE_ECO_IN) $unrouted
set ::env(ROUTE_ECO_OUT) $routed

# Run a script of the stage in a new session and return its exit status
proc run_session { script } {
  set path [file join [file dirname $::route_eco_script] $script]
  if { [catch { exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $path \
      >@ stdout 2>@ stderr } message options] } {
    set code [dict get $options -errorcode]
    if { [lindex $code 0] eq "CHILDSTATUS" } {
      return [lindex $code 2]
    }
    error "route_eco: $script did not run: $message"
  }
  return 0
}

for { set attempt 1 } { 1 } { incr attempt } {
  set status [run_session route_eco_route.tcl]
  if { $status == 0 } {
    break
  }
  if { $status != 3 } {
    error "route_eco: detailed route attempt $attempt failed with status $status, see the log"
  }
  if { $attempt == 4 } {
    error "route_eco: detailed route still stopped on DRT-1231 after 4 attempts"
  }
}
if { ![file exists $routed] } {
  error "route_eco: the detailed route wrote no database"
}
file delete $unrouted
step_done "detailed route"

# Check, time and fill the routed database in a session of its own
# OpenROAD reads one database a session, so this one cannot take the routed wires back. The checks,
# the timing of the repaired wires, the filler cells and the filler stage's result
# 5_3_fillcell.odb come from flow/route_eco_finish.tcl, which does what the filler stage does after
# this file, and this session then ends, before the filler stage's own commands, which would write
# the unrouted database.
set status [run_session route_eco_finish.tcl]
if { $status != 0 } {
  error "route_eco: checks, timing or filler cells on the routed database failed with status $status"
}
puts "route_eco: stage took [expr { [clock seconds] - $stage_start }] s"
exit 0
