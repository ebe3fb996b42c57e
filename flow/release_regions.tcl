# Placement regions and blockages serve global placement only. The legalizer
# would push every cell without a group out of a region, repair and clock
# buffers too, and takes a partial blockage for a hard one. The blockages
# would also be streamed into the GDS on a layer that the kit does not have.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
