# Slice legalization follow-up

# Drop the bank fences
# The bank cells are now legal in their own channels. Later legalization only
# makes room for clock and repair buffers, which belong to no fence.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
