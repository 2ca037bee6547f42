# Tunduru-L1D repair on the routed database: procedures shared by its sessions
# Sourced by flow/route_eco.tcl and flow/route_eco_finish.tcl. ORFS sources the first inside a
# procedure, so what the procedures share is global.

# Time each step
set ::route_eco_step_start [clock seconds]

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
