# Power of one load at the typical corner

set load $::env(POWER_LOAD)
set out $::env(POWER_OUT)
set saif $::env(POWER_SAIF)
source scripts/power_design.tcl
puts "power: $load from $saif"

# Activity of the window
read_saif -scope tb_tunduru_l1d/dut $saif
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]

# Split the total between macros and standard cells
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
set total [lindex $groups 3]
set macro_group [lindex $groups 19]
set macro 0.0
set macros 0
foreach inst [get_cells -filter "ref_name =~ fake*" *] {
  set macro [expr { $macro + [lindex [sta::instance_power $inst $scene] 3] }]
  incr macros
}

# Write the figures and the tool's own report
set figures [open $out/$load.power w]
puts $figures "load $load"
puts $figures "odb $odb"
puts $figures "parasitics $parasitics"
puts $figures "clock_tree_built $clock_tree_built"
puts $figures "nets $nets"
puts $figures "unannotated_drivers $unannotated_drivers"
puts $figures "unannotated_loaded $unannotated_loaded"
puts $figures "macros $macros"
puts $figures "total_w $total"
puts $figures "macro_w $macro"
puts $figures "macro_group_w $macro_group"
puts $figures "clock_group_w [lindex $groups 15]"
puts $figures "leakage_w [lindex $groups 2]"
puts $figures "standard_cell_w [expr { $total - $macro }]"
foreach line [split $annotation \n] {
  if { [regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count] } {
    puts $figures "activity_$origin $count"
  }
}
close $figures
report_power -digits 4 > $out/$load.report_power
puts $annotation
report_power -digits 4
