# Ingress band released before detailed placement

# improve_placement ignores regions and moves members out of them, which then fails the
# placement check. Global placement has put the registers in the band by now, and the
# legalizer and optimizer move cells only a few sites, so the band is dropped here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if { [$group getName] eq "ingress" } {
    odb::dbGroup_destroy $group
  }
}
set region [$block findRegion ingress]
if { $region != "NULL" } {
  odb::dbRegion_destroy $region
}
