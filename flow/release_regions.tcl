# Placement regions and partial blockages serve global placement only. The
# legalizer would push every cell without a group out of a region, repair
# and clock buffers too, and it takes a partial blockage for a hard one.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
