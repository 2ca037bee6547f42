# Scan chain stitching by location

set block [ord::get_db_block]
set core_chains [expr { $::env(SCAN_CHAINS) - $::env(SCAN_FABRIC_CHAINS) }]

# Place roughly first when the pins were fixed and the placer skipped this step
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced } {
  puts "Scan: $unplaced cells unplaced, running a quick global placement to order the chains"
  global_placement -density $::env(PLACE_DENSITY)
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$driver findITerm CLK]
    } elseif { [string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] } {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock domain
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { ![dict exists $domains $port] } {
    error "scan flop [$inst getName] is clocked from '$port', outside clk and hclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $inst]
}
puts "Scan: [llength [dict get $domains clk]] flops on clk, [llength [dict get $domains hclk]] on hclk"

# Cut a domain into strips of equal count from west to east, each a chain up the west half of
# its strip and back down the east half, so that both ends lie near the south edge
proc domain_chains { flops count } {
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set chains {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set strip [lrange $flops [expr { $chain * $total / $count }] [expr { ($chain + 1) * $total / $count - 1 }]]
    set half [expr { [llength $strip] / 2 }]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr { $half - 1 }]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order {}
    foreach flop [concat $up $down] {
      lappend order [lindex $flop 2]
    }
    lappend chains $order
  }
  return $chains
}
set chains [concat [domain_chains [dict get $domains clk] $core_chains] \
  [domain_chains [dict get $domains hclk] $::env(SCAN_FABRIC_CHAINS)]]

# Net on a flop's output, made if the output drives nothing
proc output_net { inst } {
  set output [$inst findITerm QN]
  if { [$output getNet] eq "NULL" } {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$output getNet]
}

# Stitch each chain from scan_in to scan_out
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    error "chain $chain has no scan_in or scan_out port"
  }
  if { [$scan_in getNet] eq "NULL" } {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous [$scan_in getNet]
  set length 0
  set last_location [[lindex [$scan_in getBPins] 0] getBBox]
  set last_x [$last_location xMin]
  set last_y [$last_location yMin]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    lassign [$flop getLocation] x y
    set length [expr { $length + abs($x - $last_x) + abs($y - $last_y) }]
    set last_x $x
    set last_y $y
  }

  # Drive scan_out through a buffer, so that the port keeps its own net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation $last_x $last_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [$scan_out getNet]
  puts [format "Scan: chain %2d on %-4s %5d flops, %.0f um" $chain \
    [expr { $chain < $core_chains ? "clk" : "hclk" }] [llength $flops] [expr { $length / double([$block getDbUnitsPerMicron]) }]]
}
