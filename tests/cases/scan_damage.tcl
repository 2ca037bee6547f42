# Damaged scan chains for the scan shift check

set damage $::env(DAMAGE)
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Scan input pin fed by a net, through buffers and inverters
proc scan_input { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDFH* $master] && $pin eq "SI" } {
      return $iterm
    }
    if { $pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set found [scan_input [[$inst findITerm Y] getNet]]
      if { $found ne "" } {
        return $found
      }
    }
  }
  return ""
}

# Flop at a position of a chain, counted from 1 at scan_in
proc chain_flop { chain position } {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for { set index 1 } { $index <= $position } { incr index } {
    set flop [[scan_input $net] getInst]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# Driver of a net
proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# Scan flops clocked from a net, through clock buffers
proc clocked_flops { net } {
  set count 0
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      incr count
    } elseif { [regexp {^(BUF|CKINV|INV)} $master] && [[$iterm getMTerm] getName] eq "A" } {
      incr count [clocked_flops [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $count
}

# Tie cell master from whichever threshold library the database holds
proc tie_master { kind } {
  foreach flavour {R L SL} {
    set master [[ord::get_db] findMaster ${kind}x1_ASAP7_75t_$flavour]
    if { $master ne "NULL" } {
      return $master
    }
  }
  error "no $kind cell in the database"
}

# Scan flop of a register, by its name without the cell suffix
proc capture_flop { register } {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
    if { $name eq [string map {\\ {}} $register] && [string match SDFH* [[$inst getMaster] getName]] } {
      return $inst
    }
  }
  error "no scan flop for $register"
}

switch $damage {
  swap {
    # Swap the scan inputs of the 100th flops of chain 0 on clk and chain 15 on hclk
    set core_in [[chain_flop 0 100] findITerm SI]
    set fabric_in [[chain_flop 15 100] findITerm SI]
    set core_net [$core_in getNet]
    set fabric_net [$fabric_in getNet]
    $core_in disconnect
    $fabric_in disconnect
    $core_in connect $fabric_net
    $fabric_in connect $core_net
    puts "Damage: scan inputs of [[$core_in getInst] getName] and [[$fabric_in getInst] getName] swapped"
  }
  break {
    # Cut the link into the 300th flop of chain 5
    set scan_in [[chain_flop 5 300] findITerm SI]
    $scan_in disconnect
    puts "Damage: scan input of [[$scan_in getInst] getName] left open"
  }
  gate {
    # Tie the test enable of the clock gate with the most scan flops to 0
    set best ""
    set best_count 0
    foreach inst [$block getInsts] {
      if { ![string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      set count [clocked_flops [[$inst findITerm GCLK] getNet]]
      if { $count > $best_count } {
        set best $inst
        set best_count $count
      }
    }
    set tie [odb::dbInst_create $block [tie_master TIELO] scan_damage_tie]
    set low [odb::dbNet_create $block scan_damage_low]
    [$tie findITerm L] connect $low
    [$best findITerm SE] disconnect
    [$best findITerm SE] connect $low
    puts "Damage: test enable of [$best getName], which clocks $best_count scan flops, tied to 0"
  }
  sync {
    # Make the first stage of the core reset synchronizer the last flop of chain 3
    foreach inst [$block getInsts] {
      if { [regexp {^u_core_reset_sync\.stage_q\\?\[0\\?\]} [$inst getName]] } {
        set first_stage $inst
      }
    }
    set name [$first_stage getName]
    set data [[$first_stage findITerm D] getNet]
    set clock [[$first_stage findITerm CLK] getNet]
    set output [[$first_stage findITerm QN] getNet]
    odb::dbInst_destroy $first_stage
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SE] connect [[$block findBTerm scan_en] getNet]

    # Walk back from scan_out[3] to the chain's last flop and put the new flop behind it
    set load ""
    set source [driver [[$block findBTerm {scan_out[3]}] getNet]]
    while { ![string match SDFH* [[[$source getInst] getMaster] getName]] } {
      set load [[$source getInst] findITerm A]
      set source [driver [$load getNet]]
    }
    if { $load eq "" } {
      error "scan_out\[3\] is driven by a flop without a buffer"
    }
    [$scan_flop findITerm SI] connect [$load getNet]
    $load disconnect
    $load connect $output
    puts "Damage: $name stitched behind [[$source getInst] getName] at the end of chain 3"
  }
  capture {
    # Tie the scan enables of one counter's flops high, so that they shift where they should capture
    set tie [odb::dbInst_create $block [tie_master TIEHI] scan_damage_tie]
    set high [odb::dbNet_create $block scan_damage_high]
    [$tie findITerm H] connect $high
    for { set bit 0 } { $bit < 32 } { incr bit } {
      set flop [capture_flop "u_csr.g_counter\\\[0\\\].count_q\\\[$bit\\\]"]
      [$flop findITerm SE] disconnect
      [$flop findITerm SE] connect $high
    }
    puts "Damage: scan enables of the 32 flops of u_csr.g_counter\[0\].count_q tied to 1"
  }
  counter {
    # Swap the data inputs of two counter bits, which the shift alone cannot see
    set upper [[capture_flop {u_csr.g_counter\[0\].count_q\[31\]}] findITerm D]
    set lower [[capture_flop {u_csr.g_counter\[0\].count_q\[30\]}] findITerm D]
    set upper_net [$upper getNet]
    set lower_net [$lower getNet]
    $upper disconnect
    $lower disconnect
    $upper connect $lower_net
    $lower connect $upper_net
    puts "Damage: data inputs of [[$upper getInst] getName] and [[$lower getInst] getName] swapped"
  }
  default {
    error "unknown damage $damage"
  }
}

write_db $::env(BAD_ODB)
