# The driver check of the scan stitching must fail when a functional pin is moved
# One chain's tail is moved as the stitching did in route-8: the input of the buffer between the
# chain's last flop and the scan output is connected to another flop, whatever else the buffer feeds.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] .. .. flow clock_scan_order_procs.tcl]
set block [ord::get_db_block]
set before [::scan_order::drivers $block]

# Find a chain whose scan output path shares a buffer with functional loads
set damaged ""
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) && $damaged eq "" } { incr chain } {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      break
    }
    set input [$inst findITerm A]
    set upstream [$input getNet]
    set source [$upstream getFirstOutput]
    if { $source ne "NULL" && [string match SDFH* [[[$source getInst] getMaster] getName]] } {
      set damaged $input
      break
    }
    set net $upstream
  }
}
if { $damaged eq "" } {
  error "scan_order_bad: no chain tail to damage"
}

# Connect that buffer's input to another scan flop's output, which also moves the buffer's other loads
set other ""
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm QN] getNet] ne [$damaged getNet] } {
    set other [[$inst findITerm QN] getNet]
    break
  }
}
set pin [sta::find_pin "[[$damaged getInst] getName]/A"]
disconnect_pin [sta::find_net [[$damaged getNet] getName]] $pin
connect_pin [sta::find_net [$other getName]] $pin
puts "scan_order_bad: moved [[$damaged getInst] getName]/A to [$other getName]"

# The buffer feeds one flop's output or more beyond the scan path, so the check must fail
::scan_order::check_drivers $before [::scan_order::drivers $block] {}
