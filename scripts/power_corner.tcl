# Power of every load at one corner

set corner $::env(POWER_CORNER)
set out $::env(POWER_OUT)
set started [clock seconds]
puts "power: $corner cell views, [llength $::env(POWER_LIBERTY)] libraries"
source scripts/power_design.tcl
puts "power: $corner netlist and parasitics read in [expr { [clock seconds] - $started }] s"

set scene [sta::cmd_scene]
set groups {total sequential combinational clock macro pad}
set components {internal switching leakage total}
foreach load $::env(POWER_LOADS) {
  set saif $::env(POWER_RUN)/$load.saif

  # Read the window's activity, which replaces the previous load's on every pin it names
  sta::redirect_string_begin
  read_saif -scope tb_tunduru_l1d/dut $saif
  set read_report [sta::redirect_string_end]
  if { ![regexp {Annotated (\d+) pin activities} $read_report -> annotated] } {
    set annotated 0
  }
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]

  # Split by the tool's groups and by macro instance
  set power [sta::design_power $scene]
  set macro 0.0
  set macros 0
  foreach inst [get_cells -filter "ref_name =~ fake*" *] {
    set macro [expr { $macro + [lindex [sta::instance_power $inst $scene] 3] }]
    incr macros
  }

  # Write the figures of this load
  set figures [open $out/$corner.$load.groups w]
  puts $figures "corner $corner"
  puts $figures "load $load"
  puts $figures "saif $saif"
  puts $figures "odb $odb"
  puts $figures "parasitics $parasitics"
  puts $figures "clock_tree_built $clock_tree_built"
  puts $figures "libraries [llength $::env(POWER_LIBERTY)]"
  puts $figures "nets $nets"
  puts $figures "unannotated_loaded $unannotated_loaded"
  puts $figures "saif_read $annotated"
  puts $figures "macros $macros"
  puts $figures "macro_instances_w $macro"
  foreach group $groups offset {0 4 8 12 16 20} {
    foreach component $components index {0 1 2 3} {
      puts $figures "${group}_${component}_w [lindex $power [expr { $offset + $index }]]"
    }
  }
  foreach line [split $annotation \n] {
    if { [regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count] } {
      puts $figures "activity_$origin $count"
    }
  }
  close $figures

  puts "power: $corner $load from $saif, $annotated pin activities read"
  puts $annotation
  report_power -digits 4
  puts "power: $corner $load done at [expr { [clock seconds] - $started }] s"
}
