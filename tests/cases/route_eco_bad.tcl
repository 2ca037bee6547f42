# Routed database with lost global routes, for the repair stage

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Remove the wires and guides of three signal nets that the repair leaves alone
# The repair must then stop before its detailed route, because the router would leave them open.
set stripped {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 3 } {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  odb::dbWire_destroy [$net getWire]
  lappend stripped [$net getName]
  if { [llength $stripped] == 3 } {
    break
  }
}
puts "Damage: wires and guides removed from [join $stripped {, }]"
write_db $::env(BAD_ODB)
