# Antenna diodes at the bank inputs

# Put a diode beside every signal input of each bank before global routing. The bank's
# abstract gives the router's antenna check too little of the bank's own metal, so nets into
# the banks passed in the flow and broke the rule at sign-off (four nets, ratios up to 358,
# run top-p26).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height 3.78
set halo 4.0
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l2c_bank"} continue
  set box [$inst getBBox]
  set bank_bottom [$box yMin]
  set bank_top [$box yMax]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$term getMTerm] getName] eq "clk_core"} continue

    # place it just outside the halo on the bank's pin edge
    lassign [$term getAvgXY] found x y
    if {!$found} continue
    if {abs($y - $bank_bottom) < abs($y - $bank_top)} {
      set diode_y [expr {$bank_bottom - round(($halo + $row_height) * $dbu)}]
    } else {
      set diode_y [expr {$bank_top + round($halo * $dbu)}]
    }
    set diode [odb::dbInst_create $block $diode_master "ANTENNA_bank_$count"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $diode_y
    $diode setPlacementStatus PLACED
    incr count
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "antenna: $count diodes at the bank inputs"
