# Station regions guide global placement only. The legality check rejects cells in a region's
# top row, which the legalizer fills (DPL-0008), so the regions are removed before legalizing
# and the stations move no further than legalization takes them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if { $region != "NULL" } {
    odb::dbRegion_destroy $region
  }
}
