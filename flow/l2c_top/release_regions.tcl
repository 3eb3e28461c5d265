# Release the unit regions after global placement

# The regions hold each unit at its site while the cells find their places.
# Release them before the repairs, because new buffers join no region and the
# legalizer would push them out of every fenced box, far from their nets.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set name [$group getName]
  set count [llength [$group getInsts]]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  puts "regions: released $name with $count cells"
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
