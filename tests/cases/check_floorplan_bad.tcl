# Damaged placement for the floorplan check

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Turn a data macro upside down
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    puts "Damage: [$inst getName] turned to R180"
    break
  }
}

# Move a request pin to the east edge
set die [$block getDieArea]
place_pin -pin_name req_valid -layer M4 -location [list [expr { [$die xMax] / 1000.0 }] 20.0] -pin_size {0.2 0.024} \
  -force_to_die_boundary
puts "Damage: req_valid moved to the east edge"

# Splice a fabric flop into the middle of core chain 0
set fabric_flop ""
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [string match u_csr* [$inst getName]] } {
    set fabric_flop $inst
    break
  }
}
set scan_in_net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$scan_in_net getITerms] {
  if { [[$iterm getMTerm] getName] eq "SI" } {
    set fabric_in [$fabric_flop findITerm SI]
    set fabric_net [$fabric_in getNet]
    $iterm disconnect
    $iterm connect $fabric_net
    $fabric_in disconnect
    $fabric_in connect $scan_in_net
    puts "Damage: [$fabric_flop getName] swapped to the head of chain 0"
    break
  }
}

# Drop one M7 blockage
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "M7" } {
    odb::dbObstruction_destroy $obstruction
    puts "Damage: one M7 blockage removed"
    break
  }
}

write_db $::env(BAD_ODB)
