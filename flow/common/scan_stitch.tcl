# Scan chain stitching

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band 30.0
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1}

# The top's own chains follow the banks' on its scan ports.
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

# collect the scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "scan: [llength $flops] scan flops"

# Link each flop whose Q feeds only the D pin of one other flop to that flop, so that the pair
# (a synchronizer, or a plain shift register) stays in this order in one chain. A chain then never
# ends on a synchronizer's first stage, and the second flop's scan input shares its D net.
set next {}
set previous {}
foreach entry $flops {
  set inst [lindex $entry 0]
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set target [$load getInst]
  if {[[$target getMaster] getName] ni $scan_masters || [[$load getMTerm] getName] ne "D"} continue
  if {$target eq $inst || [dict exists $previous $target]} continue
  dict set next $inst $target
  dict set previous $target $inst
}
puts "scan: [dict size $next] flops kept ahead of the flop that they feed"

# order the flops along horizontal bands, west to east and back
set ordered {}
foreach entry $flops {
  lassign $entry inst x y
  set row [expr {int($y / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend ordered [list $row $key $inst]
}
set ordered [lsort -real -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# Walk the order (lsort keeps the order of equal keys), and put each linked sequence at its first member.
set sequence {}
foreach entry $ordered {
  set inst [lindex $entry 2]
  if {[dict exists $previous $inst]} continue
  set unit [list $inst]
  while {[dict exists $next $inst]} {
    set inst [dict get $next $inst]
    lappend unit $inst
  }
  lappend sequence $unit
}

# cut the sequence into chains of nearly equal length, between units only
set total [llength $flops]
set chain_flops {}
set chain 0
set count 0
foreach unit $sequence {
  if {$count >= ($chain + 1) * $total / double($chains) && $chain < $chains - 1} { incr chain }
  dict lappend chain_flops $chain {*}$unit
  incr count [llength $unit]
}

# connect scan_in, the flops and scan_out of each chain
proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [dict get $chain_flops $chain]
  set port_chain [expr {$chain + $first_chain}]
  set net [[$block findBTerm "scan_in\[$port_chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }

  # Detach scan_out from its tie cell and hang it on the last flop's Q net.
  set port [$block findBTerm "scan_out\[$port_chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
    odb::dbNet_destroy $old
  }
  puts "scan: chain $port_chain has [llength $members] flops"
}
