# RELEASE REGIONS
# The regions only steer global placement. Detailed placement keeps every
# cell that is not a member out of a region, and with the resolve port
# buffers and repair buffers in the narrow east margin it could not
# legalize (DPL-0016, DPL-0017). The regions are removed here, so
# legalization starts from the global placement and moves cells little.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Region $name released before legalization"
}
