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

# Build the core clock's structure down to the leaf buffers
source [file join [file dirname [info script]] clock_plan.tcl]
::clock_plan::run

# Leave the tree builder only the fabric clock
# Given a list of nets, the tree builder leaves every other clock net as it is.
set fabric_nets [list hclk]
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq [[[ord::get_db_block] findBTerm hclk] getNet] } {
    lappend fabric_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 -distance_between_buffers 30 -clk_nets $fabric_nets]
puts "Clock plan: tree builder nets $fabric_nets"
