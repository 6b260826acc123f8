# Before the final report

# The BIST mux bands guided placement only. Once routed, they go, since a
# reader of the DEF takes its regions as fences that no other cell may enter.
set block [ord::get_db_block]
set groups [$block getGroups]
foreach group $groups {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 970 "dropped [llength $groups] BIST mux bands"
