# Registers at the macro pins

# Move each register that meets SRAM pins with no logic between to the rows in front of those pins,
# and let legalization find its site. The SRAM outputs may drive 64 fF at most and leave no time
# for wire, but the placer pulls their registers towards the logic, at times across another macro.
set block [ord::get_db_block]
set halo 4000
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# collect the pins of one macro that each register meets
set reach {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach term [$macro getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ne "SIGNAL"} continue
    set wanted [expr {[$term isOutputSignal] ? "D" : "Q"}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![string match sg13g2_sdf* [[$cell getMaster] getName]] || [[$other getMTerm] getName] ne $wanted} continue
      lassign [$term getAvgXY] found x y
      dict lappend reach $cell [list $macro $x]
    }
  }
}

# Place each register at the mean of its pins, one row out from the macro's pin edge.
# A register that meets two macros (the shared tag write data) stays where the placer put it.
set moved 0
dict for {cell pins} $reach {
  set macros [lsort -unique [lmap pin $pins { lindex $pin 0 }]]
  if {[llength $macros] != 1} continue
  set macro [lindex $macros 0]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set y [expr {[$box yMax] + $halo}]
  } else {
    set y [expr {[$box yMin] - $halo - $row_height}]
  }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [[$cell getMaster] getWidth] / 2.0)}]
  $cell setLocation $x $y
  incr moved
}
puts "pins: $moved registers moved in front of their macro pins"
