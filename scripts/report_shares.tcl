# Placed design shares and per-clock slack

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc constraints/func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/3_place_shares.rpt w]
set block [ord::get_db_block]

# Count logic cells by threshold flavour, leaving out fill, taps and macros
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  if { ![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] } {
    continue
  }
  dict incr counts $flavour
  incr total
}
if { $total == 0 } {
  puts "FAIL: no standard cells found"
  exit 1
}
dict for {flavour count} $counts {
  puts $report [format "Cells %-4s %6d  %5.1f%%" $flavour $count [expr { 100.0 * $count / $total }]]
}
puts $report [format "SLVT share %.1f%% of %d standard cells" [expr { 100.0 * [dict get $counts SL] / $total }] $total]

# Flops whose clock comes from a clock gate's output
set flops 0
set gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock] } {
    continue
  }
  set clock_term [$inst findITerm CLK]
  if { $clock_term eq "NULL" } {
    continue
  }
  incr flops
  set net [$clock_term getNet]
  if { $net eq "NULL" } {
    continue
  }
  foreach driver [$net getITerms] {
    set driver_master [[[$driver getInst] getMaster] getName]
    if { [$driver isOutputSignal] && [string match ICG* $driver_master] } {
      incr gated
      break
    }
  }
}
if { $flops == 0 } {
  puts "FAIL: no flops found"
  exit 1
}
puts $report [format "Flops behind a clock gate %d of %d (%.1f%%)" $gated $flops [expr { 100.0 * $gated / $flops }]]

# Worst setup slack of each clock's paths at the slow corner
foreach clock {clk hclk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1 -scenes slow]
  if { [llength $paths] == 0 } {
    puts "FAIL: no paths in group $clock"
    exit 1
  }
  puts $report [format "Worst setup slack, %s group, slow corner %.1f ps" $clock [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
close $report
puts "Shares: $::env(REPORTS_DIR)/3_place_shares.rpt"
