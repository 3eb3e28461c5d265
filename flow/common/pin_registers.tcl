# Registers at the macro pins

# Fix the registers that meet the pins of one SRAM with no logic between before global placement,
# so that the placer puts the logic around them. The SRAM outputs may drive 64 fF at most and leave
# no time for wire, but the placer pulls their registers towards the logic, at times across another
# macro. A register that meets two macros (the shared tag write data) stays free.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo 4000
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# collect the pins of one macro that each register meets
set reach {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach term [$macro getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ne "SIGNAL"} continue
    set output [$term isOutputSignal]
    set wanted [expr {$output ? "D" : "Q"}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![string match sg13g2_sdf* [[$cell getMaster] getName]] || [[$other getMTerm] getName] ne $wanted} continue
      lassign [$term getAvgXY] found x y
      dict lappend reach $cell [list $macro $x $output]
    }
  }
}

# Place each register that meets a macro's outputs, or drives nothing but its inputs, at the mean
# of its pins, one row out from the pin edge.
# A register that also drives logic (the inbound line into the check-bit encoders) goes to the west
# strip instead, beside the mouth of its macro's corridor. In front of the pins its input and its
# logic would both run along the corridor, and the placer drew the first words' registers into the
# wide tag corridor, whose mouth then overflowed.
set front 0
set beside {}
dict for {cell pins} $reach {
  set macros [lsort -unique [lmap pin $pins { lindex $pin 0 }]]
  if {[llength $macros] != 1} continue
  set macro [lindex $macros 0]
  set box [$macro getBBox]
  set width [[$cell getMaster] getWidth]

  # find logic among the loads of a register at the macro's inputs
  set logic 0
  if {1 ni [lmap pin $pins { lindex $pin 2 }]} {
    foreach term [[[$cell findITerm Q] getNet] getITerms] {
      if {[$term isInputSignal] && ![[[$term getInst] getMaster] isBlock]} { set logic 1 }
    }
  }
  if {$logic} {
    if {[$box xMin] - $halo - 4 * $width >= [$core xMin]} {
      dict lappend beside $macro $cell
    }
    continue
  }

  if {[$macro getOrient] eq "MX"} {
    set y [expr {[$box yMax] + $halo}]
  } else {
    set y [expr {[$box yMin] - $halo - $row_height}]
  }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - $width / 2.0)}]
  $cell setLocation $x $y
  $cell setPlacementStatus FIRM
  incr front
}

# Pack the registers beside each corridor four to a row, half a register apart for their logic, in
# the corridor's pin row and the rows above and below it in turn.
set west 0
dict for {macro cells} $beside {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set pin_row [expr {[$box yMax] + $halo}]
  } else {
    set pin_row [expr {[$box yMin] - $halo - $row_height}]
  }
  set index 0
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    set row [expr {$index / 4}]
    set offset [expr {($row % 2 ? -1 : 1) * (($row + 1) / 2)}]
    set x [expr {[$box xMin] - $halo - (($index % 4) + 1) * 3 * $width / 2}]
    set y [expr {$pin_row + $offset * $row_height}]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    incr index
    incr west
  }
}
puts "pins: $front registers fixed in front of their macro pins, $west beside the corridors"
