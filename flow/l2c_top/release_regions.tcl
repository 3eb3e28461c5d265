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

# Move each port buffer next to its pin
# The port nets are kept from repair, so a buffer that global placement left between its pin and
# its logic put a long kept net on the pin, and one such net broke the antenna rule on TopMetal1
# (ratio 731, run top-p32). The legalizer finds each buffer a site near the pin.
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
  lassign [$port getFirstPinLocation] found x y
  if {!$found} continue
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  incr moved
}
puts "ports: $moved port buffers moved to their pins"
