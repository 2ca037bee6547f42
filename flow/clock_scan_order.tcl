# Tunduru-L1D scan chain order along the clock leaves

source [file join [file dirname [info script]] clock_scan_order_procs.tcl]

# Follow each chain from its scan input
set block [ord::get_db_block]
set chains {}
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set flops {}
  while { 1 } {
    set next [::scan_order::next_stage $net 0]
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 } {
      error "scan chain $chain forks after [llength $flops] flops"
    }
    set flop [[lindex $next 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if { [llength $flops] == 0 } {
    error "scan chain $chain has no flop after scan_in\[$chain\]"
  }
  lappend chains $flops
}

# Stitch each chain again in the new order
set drivers_before [::scan_order::drivers $block]
set moved {}
set before 0
set after 0
set dbu [$block getDbUnitsPerMicron]
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  set ordered [::scan_order::order $flops [$box xMin] [$box yMin]]
  incr before [::scan_order::leaf_changes $flops]
  incr after [::scan_order::leaf_changes $ordered]

  set previous [$scan_in getNet]
  foreach flop $ordered {
    set si [$flop findITerm SI]
    if { [$si getNet] ne $previous } {
      disconnect_pin [sta::find_net [[$si getNet] getName]] [::scan_order::pin_of $si]
      connect_pin [sta::find_net [$previous getName]] [::scan_order::pin_of $si]
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set tail [::scan_order::tail $block $chain]
  lappend moved "[[$tail getInst] getName]/[[$tail getMTerm] getName]"
  if { [$tail getNet] ne $previous } {
    disconnect_pin [sta::find_net [[$tail getNet] getName]] [::scan_order::pin_of $tail]
    connect_pin [sta::find_net [$previous getName]] [::scan_order::pin_of $tail]
  }
}
puts "Scan order: leaf changes along the chains from $before to $after"

# Remove buffers left without a load
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" || [$output getSigType] eq "CLOCK" || [llength [$output getBTerms]] } {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      set name [$output getName]
      delete_instance [sta::find_instance [$inst getName]]
      delete_net [sta::find_net $name]
      incr removed
      set again 1
    }
  }
}
puts "Scan order: $removed buffers without a load removed"
::scan_order::check_drivers $drivers_before [::scan_order::drivers $block] $moved
