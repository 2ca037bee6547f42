# Clock gate test enable held on in functional mode, for the gate-level power run
# Ties the SE pin of the clock gate named by SE_GATE, or of every clock gate with SE_GATE=all, to a
# tie-high cell, so that the gate passes every clock edge. The ports show it only where the registers
# behind the gate have no enable of their own; the power check shows what the gate costs.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tie [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set tied 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  if { $::env(SE_GATE) ne "all" && [$inst getName] ne $::env(SE_GATE) } {
    continue
  }
  set cell [odb::dbInst_create $block $tie "se_stuck_tie_$tied"]
  set net [odb::dbNet_create $block "se_stuck_net_$tied"]
  [$cell findITerm H] connect $net
  set se [$inst findITerm SE]
  $se disconnect
  $se connect $net
  incr tied
}
if { $tied == 0 } {
  error "power_se_stuck: no clock gate named $::env(SE_GATE)"
}
puts "power_se_stuck: SE tied high on $tied clock gates"
write_db $::env(BAD_ODB)
