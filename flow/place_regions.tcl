# Tunduru-L1D placement region for the L2 request outputs

# Collect the output slots and their selects
# The global placer spread the slot registers over 180 um of the die's width, and in route-6 the
# worst l2req_wdata path spent 190 ps in wire from its select at x = 65 um to the east pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outputs [get_ports {l2req_valid l2req_write l2req_addr[*] l2req_id[*] l2req_wdata[*] l2req_wmask[*]}]
set members {}
set area 0
foreach cell [get_fanin -to $outputs -only_cells -flat -trace_arcs timing] {
  set inst [sta::sta_to_db_inst $cell]
  if { $inst eq "NULL" } {
    continue
  }
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] || [string match ICG* [$master getName]] } {
    continue
  }
  lappend members $inst
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
if { [llength $members] < 1000 } {
  error "the L2 request output cone has only [llength $members] cells"
}

# Size a strip along the east edge below the bank row
# The strip is as tall as the edge that holds the L2 request pins, and wide enough to hold its cells
# at the given density, leaving room for the cells around them. Its edges lie on the rows and sites,
# or the detailed placer leaves cells straddling them.
set core [$block getCoreArea]
set data_master [[ord::get_db] findMaster fakeram_256x128]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set bottom [$core yMin]
set top [expr { $bottom + ([$core yMax] - [$data_master getHeight] - $bottom) / $row_height * $row_height }]
set width [expr { int($area * $dbu * $dbu / $::env(L2_OUTPUT_REGION_DENSITY) / ($top - $bottom)) }]
set left [expr { [$core xMax] - $width / $site_width * $site_width }]
set region [odb::dbRegion_create $block l2_request_outputs]
odb::dbBox_create $region $left $bottom [$core xMax] $top
set group [odb::dbGroup_create $region l2_request_outputs]
foreach inst $members {
  $group addInst $inst
}
puts [format "Regions: %d cells of the L2 request outputs (%.0f um2) in a strip %.1f um wide on the east edge" \
  [llength $members] $area [expr { double($width) / $dbu }]]
