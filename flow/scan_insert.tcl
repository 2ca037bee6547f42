# Scan insertion

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_master eq "NULL" || $scan_enable eq "NULL" } {
  error "scan insertion needs SDFHx1_ASAP7_75t_R and a connected scan_en port"
}

# Swap every flop outside the synchronizers for a scan flop
# The synchronizers stay plain flops, so that no chain passes through a metastable first stage.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match DFFHQN* $master_name] } {
    continue
  }
  set name [$inst getName]
  if { [regexp -nocase {sync[^./]*[./][^./]+$} $name] } {
    incr kept
    continue
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  if { $output ne "NULL" } {
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped to SDFHx1, $kept synchronizer flops kept"

# Put every clock gate's test enable on scan_en
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  if { [$test_enable getNet] ne $scan_enable } {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}
puts "Scan: $gates inferred clock gates moved onto scan_en"

# Free the scan outputs from their tie nets
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![string match {scan_out*} $port] } {
    continue
  }
  $bterm disconnect
  set net_name $port
  if { [$block findNet $net_name] ne "NULL" } {
    set net_name "${port}_chain"
  }
  $bterm connect [odb::dbNet_create $block $net_name]
}

# Remove tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isOutputSignal] } {
      set loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
    }
  }
  if { $loads == 0 } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Scan: $removed unloaded tie cells removed"
