# Scan flop swap

# Swap each plain flop for the mux-D scan flop, keeping its name, place and nets.
# This runs right after the floorplan, because the swap fails once the power grid is built.
set block [ord::get_db_block]
set db [ord::get_db]
set plain_masters {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# A level may give flops without Q_N the smaller scan flop without it (SCAN_FLOP_Q).
set full_master [$db findMaster sg13g2_sdfrbp_1]
set q_master $full_master
if {[info exists ::env(SCAN_FLOP_Q)]} {
  set q_master [$db findMaster $::env(SCAN_FLOP_Q)]
}
set enable_net [[$block findBTerm scan_en] getNet]

set swapped 0
array set swapped_to {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $plain_masters} continue
  set name [$inst getName]
  set scan_master $full_master
  if {[$inst findITerm Q_N] eq "NULL" || [[$inst findITerm Q_N] getNet] eq "NULL"} {
    set scan_master $q_master
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $enable_net
  incr swapped
  incr swapped_to([$scan_master getName])
}
foreach {master count} [array get swapped_to] {
  puts "scan: swapped $count flops for $master"
}
puts "scan: swapped $swapped flops in all"
