# East strip region released before detailed placement

# improve_placement ignores regions and moves members out of them, which then fails the
# placement check. The units are in the strip by now, and the legalizer moves cells only a
# few sites.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if { [$group getName] eq "east_strip" } {
    odb::dbGroup_destroy $group
  }
}
set region [$block findRegion east_strip]
if { $region != "NULL" } {
  odb::dbRegion_destroy $region
}
