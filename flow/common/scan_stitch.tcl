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

# find the clock port behind a clock net, through clock gates, buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL"} break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# clock domain of every scan flop
set domain_of [dict create]
set domain_count [dict create]
foreach entry $flops {
  set inst [lindex $entry 0]
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  dict set domain_of $inst $domain
  dict incr domain_count $domain
}
dict for {domain count} $domain_count {
  puts "scan: $count scan flops clocked from '$domain'"
}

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
  if {[dict get $domain_of $target] ne [dict get $domain_of $inst]} continue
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

# Put the units of the other clock domains together behind the first unit of the main one, so
# that a chain changes its clock as seldom as possible, and every chain starts and ends in the
# main domain, whose clock times the scan ports.
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_count] 0]
set main_units {}
foreach unit $sequence {
  if {[dict get $domain_of [lindex $unit 0]] eq $main_domain} { lappend main_units $unit }
}
set grouped [lrange $main_units 0 0]
foreach domain [lsort [dict keys $domain_count]] {
  if {$domain eq $main_domain} continue
  foreach unit $sequence {
    if {[dict get $domain_of [lindex $unit 0]] eq $domain} { lappend grouped $unit }
  }
}
lappend grouped {*}[lrange $main_units 1 end]
set sequence $grouped

# cut the sequence into chains of nearly equal length, between units only
set total [llength $flops]
set chain_flops {}
set chain 0
set count 0
foreach unit $sequence {
  set share [expr {($chain + 1) * $total / double($chains)}]
  set length [llength $unit]

  # Start the next chain ahead of a linked unit that would take this one further past its
  # share than it now falls short of it. Cut after the unit, the bank's chains came out at
  # 466 to 469 flops (run bank-r1).
  set overshoot [expr {$length > 1 && $count + $length - $share > $share - $count}]
  if {($count >= $share || $overshoot) && $chain < $chains - 1} { incr chain }
  dict lappend chain_flops $chain {*}$unit
  incr count $length
}

# End no chain on a spare flop, which has no reset and would leave scan_out unknown in
# functional mode: move trailing spares ahead of the chain's last design flop.
dict for {chain members} $chain_flops {
  set spares {}
  while {[llength $members] > 1 && [string match spare_* [[lindex $members end] getName]]} {
    set spares [linsert $spares 0 [lindex $members end]]
    set members [lrange $members 0 end-1]
  }
  if {[llength $spares]} {
    set members [linsert $members end-1 {*}$spares]
    dict set chain_flops $chain $members
  }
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

# Where a chain changes its clock, pass it through a latch that is open while the clock of the
# flop before it is low. The next flop then takes the value half a shift period later, whatever
# the skew between the two trees.
set ::lockups 0
proc lockup {data_net clock_net location} {
  set block [ord::get_db_block]
  set name "scan_lockup_$::lockups"
  incr ::lockups
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_reset_b"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  set out_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out_net
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  return $out_net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [dict get $chain_flops $chain]
  set port_chain [expr {$chain + $first_chain}]
  set net [[$block findBTerm "scan_in\[$port_chain\]"] getNet]
  set last_domain ""
  set last_clock "NULL"
  foreach inst $members {
    set domain [dict get $domain_of $inst]
    if {$last_domain ne "" && $domain ne $last_domain} {
      set net [lockup $net $last_clock [$inst getLocation]]
      puts "scan: chain $port_chain passes from '$last_domain' to '$domain' through a lockup latch"
    }
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
    set last_domain $domain
    set last_clock [[$inst findITerm CLK] getNet]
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
