# Tunduru-L1D clock gate sizing

# Size every clock gate up before the tree is built
# ICGx1 takes about 90 ps and a 165 ps slew at SS to drive a tree root or a 25 fF SRAM clock pin,
# and its delay tracks the corners worse than a buffer's. ICGx4 halves the gated branches' latency.
set gate_cell $::env(CLOCK_GATE_CELL)
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] && $master ne $gate_cell } {
    replace_cell [sta::find_instance [$inst getName]] $gate_cell
    incr resized
  }
}
puts "Clock gates sized to $gate_cell: $resized"
