# The placement regions only guide global placement. They are dropped before repair and
# legalization, which would otherwise keep every other cell, new buffers included, out
# of them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
