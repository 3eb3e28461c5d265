# Cells at the pins after global placement

# Free the registers fixed at the macro pins, so that legalization gives them sites.
set block [ord::get_db_block]
set freed 0
foreach cell [$block getInsts] {
  if {[$cell getPlacementStatus] ne "FIRM" || [[$cell getMaster] isBlock]} continue
  $cell setPlacementStatus PLACED
  incr freed
}
puts "pins: $freed pin registers freed for legalization"

# Put each input port's buffer in the row in front of its pin. The port nets are kept from here on,
# so a buffer that the placer left beside a far register would leave a long wire that no repair
# can buffer (in_data ran into the tag corridor so).
set core [$block getCoreArea]
set at_pins 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads [$term getInst] }
  }
  set cell [lindex $loads 0]
  if {[llength $loads] != 1 || ![string match sg13g2_buf* [[$cell getMaster] getName]]} continue
  set master [$cell getMaster]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $cell setLocation $x $y
  incr at_pins
}
puts "pins: $at_pins input buffers put in front of their ports"
