# Floorplan and scan checks

read_db $::env(DB_IN)
set block [ord::get_db_block]
set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}
proc um {value} { expr {$value / 1000.0} }

# utilization outside the macros, the spare cells apart
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set spare_area 0.0
set spares 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isFiller]} {
    continue
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization outside macros: design %.1f%%, spares %.1f%% (%d cells, %.0f um2), total %.1f%%" \
  $utilization [expr {100.0 * $spare_area / $free_area}] $spares $spare_area \
  [expr {100.0 * ($cell_area + $spare_area) / $free_area}]]
lassign $::env(UTILIZATION_RANGE) low high
verdict [expr {$utilization >= $low && $utilization <= $high}] \
  [format "design utilization outside macros %.1f%% without the spares (from %s to %s%%)" $utilization $low $high]

# macros: locked, inside the core, with their pins toward a corridor
set column_x 1e9
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set orientation [$inst getOrient]
  verdict [expr {$inside && [$inst getPlacementStatus] eq "LOCKED" && $orientation in {R0 MX}}] \
    "macro [$inst getName] at [um [$box xMin]] [um [$box yMin]] in $orientation"
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    set column_x [expr {min($column_x, [um [$box xMin]])}]
  }
}

# signal pins on the south edge, west of the macro column
set misplaced {}
set pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  incr pins
  set box [$term getBBox]
  if {[$box yMin] != [[$block getDieArea] yMin] || [um [$box xMax]] > $column_x} {
    lappend misplaced [$term getName]
  }
}
verdict [expr {$pins > 0 && ![llength $misplaced]}] \
  "$pins signal pins on the south edge west of x = $column_x um[expr {[llength $misplaced] ? ", not [lrange $misplaced 0 4]" : ""}]"

# scan chains from scan_in to scan_out, through buffers and inverter pairs
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set flip [string match sg13g2_inv* $master]
    if {$flip || [string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet] [expr {$inverted ^ $flip}]]
        }
      }
    } elseif {[[$term getMTerm] getName] eq "SCD" && !$inverted} {
      lappend found [list flop $inst]
    }
  }
  if {!$inverted} {
    foreach port [$net getBTerms] { lappend found [list port [$port getName]] }
  }
  return $found
}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flops
    if {[string match spare_* [$inst getName]]} { incr spare_flops }
  }
}
set stitched 0
set stitched_spares 0
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    if {[llength $next] != 1} break
    set flop [lindex $next 0 1]
    if {[string match spare_* [$flop getName]]} { incr stitched_spares }
    set net [[$flop findITerm Q] getNet]
    incr length
  }
  set ends [lmap load [lsearch -all -inline -index 0 $loads port] { lindex $load 1 }]
  verdict [expr {"scan_out\[$chain\]" in $ends && ![llength $next]}] "chain $chain: $length flops to scan_out\[$chain\]"
  incr stitched $length
  lappend lengths $length
}
verdict [expr {$stitched == $flops}] "$stitched of $flops scan flops on the chains"
verdict [expr {$stitched_spares == $spare_flops}] "$stitched_spares of $spare_flops spare flops among them"
verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2}] "chain lengths $lengths"

# no signal wire above the top routing layer, read from the routed DEF
if {[info exists ::env(DEF_IN)]} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set above {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > $top_level} { lappend above [$layer getName] }
  }
  set def [open $::env(DEF_IN)]
  set in_nets 0
  set nets_above 0
  set net ""
  while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} break
    if {!$in_nets} continue
    if {[regexp {^\s*- (\S+)} $line -> name]} { set net $name }
    if {[regexp {(?:ROUTED|NEW) (\S+)} $line -> layer] && $layer in $above && $net ne ""} {
      incr nets_above
      set net ""
    }
  }
  close $def
  verdict [expr {$nets_above == 0}] "$nets_above signal nets routed above $::env(MAX_ROUTING_LAYER)"
}

puts [expr {$failures ? "layout checks: $failures failed" : "layout checks: all passed"}]
exit [expr {$failures ? 1 : 0}]
