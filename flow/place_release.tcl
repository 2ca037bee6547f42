# Tunduru-L1D placement region release

# Release the region once its cells are placed
# The region keeps every other cell out, so in route-7 the leaf buffers of the output slots and the
# hold buffers on their nets were legalized outside it, up to 22 um from their pins.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Regions: released after global placement"
