# Tunduru-L1D repair on the routed database

# Time the routed wires
# The constraints are read again with the tree built, as after the clock tree, and each corner
# reads the extracted wires on its own, because one read for both left fast-corner hold off.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Record connections and masters
# Every net whose pins change or whose cells change size is routed again, and no other.
set block [ord::get_db_block]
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
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# Repair slew and hold on the extracted wires
# Setup is left alone here, because the resizer rebuilds a net's tree from its global route while
# the router is incremental, and stopped on a routed net with RSZ-0074.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose

# Release the resized cells and place the new ones
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] } {
    continue
  }
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend changed [$net getName]
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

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
puts "Repair: [llength $changed] nets routed again"
global_route -end_incremental

# Stop if a changed net has no global route to follow
set unguided 0
foreach name $changed {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] > 1 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  error "$unguided changed nets have no global route"
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if { ![design_is_routed] } {
  error "the repaired design has unrouted nets"
}

# Time the repaired wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
