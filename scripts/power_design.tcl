# Power netlist with parasitics

set folder $::env(POWER_DIR)
source $folder/stage.tcl

# Cell views of one corner, and the macros' typical views, which have no other
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $::env(POWER_PLATFORM)/lib/NLDM/$macro.lib
}
read_verilog $folder/netlist.v
link_design tunduru_l1d

# Functional constraints, with propagated clocks once the tree is built
set ::clock_tree_built $clock_tree_built
read_sdc constraints/func.sdc
if { $clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Parasitics
read_spef $folder/netlist.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitic_report [split [sta::redirect_string_end] \n]
if { ![regexp {Found (\d+) unannotated drivers} [lindex $parasitic_report 0] -> unannotated_drivers] } {
  puts "FAIL: parasitic annotation report not understood"
  exit 1
}
set nets [llength [get_nets *]]

# Count the unannotated drivers whose nets reach a load
# Dummy clock loads and unused inputs drive nets without a load, whose parasitics cost nothing.
set unannotated_loaded 0
foreach line [lrange $parasitic_report 1 end] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { $driver eq "" && [get_ports -quiet $name] ne "" } {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  set net [get_nets -quiet -of_objects $driver]
  if { $net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
       + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0 } {
    incr unannotated_loaded
  }
}
