# Spare cell groups

# The flow sources this inside a procedure, so the variables that the procedures below share are global.
global last_centre last_move r max_move moved_points clear corridors cx0 cx1 cy0 cy1 dbu domains enable_net env flop_places full_roles group_count level_ys levels macros main_clock moved_most occupied reduced_roles root_clearance root_keep root_x root_y row_height site_width tie_hi tie_lo tie_pins

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set radius $::env(SPARE_RADIUS)
set clearance $::env(SPARE_MACRO_CLEARANCE)
set corridor_max $::env(SPARE_CORRIDOR_MAX)
set full_corridor $::env(SPARE_FULL_CORRIDOR)
set root_clearance [expr {[info exists ::env(SPARE_ROOT_CLEARANCE)] ? $::env(SPARE_ROOT_CLEARANCE) : 0}]
set extra_units [expr {[info exists ::env(SPARE_EXTRA_UNITS)] ? $::env(SPARE_EXTRA_UNITS) : {}}]
set tie_pins 8
set max_move [expr {round($::env(SPARE_MAX_MOVE) * [[ord::get_db_block] getDbUnitsPerMicron])}]

# cells of a full group and of a corridor's reduced set
set full_roles {
  inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
  mux sg13g2_mux2_1 xor sg13g2_xor2_1 buf sg13g2_buf_4
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 gate sg13g2_slgcp_1 diode sg13g2_antennanp
}
set reduced_roles {
  mux sg13g2_mux2_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 gate sg13g2_slgcp_1 diode sg13g2_antennanp
}

# Row levels and their free stretches
# Rows are cut around the macros. Fixed cells (ports' buffers, pin registers held for the
# placer) and hard blockages take their stretches, and a macro keeps its clearance free of spares.
set levels [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set level_ys [lsort -integer [dict keys $levels]]

set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
  foreach y $::level_ys {
    if {$y + $::row_height <= $y0 || $y >= $y1} continue
    dict lappend ::occupied $y [list $x0 $x1]
  }
}
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set margin [expr {round(4.0 * $dbu)}]
    occupy [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free x stretches of one level, as sorted pairs
proc free_stretches {y} {
  set stretches {}
  foreach row [dict get $::levels $y] {
    lassign $row start end
    set cuts {}
    if {[dict exists $::occupied $y]} {
      foreach span [lsort -integer -index 0 [dict get $::occupied $y]] {
        lassign $span x0 x1
        if {$x1 <= $start || $x0 >= $end} continue
        lappend cuts $span
      }
    }
    set x $start
    foreach span $cuts {
      lassign $span x0 x1
      if {$x0 > $x} { lappend stretches [list $x $x0] }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $end} { lappend stretches [list $x $end] }
  }
  return $stretches
}

# Place the rows of a group on free sites nearest a point, and return the placed rows' origin
# Each candidate takes consecutive row levels, searched outward from the point, and the one x
# that fits every row of the group, nearest the point.
proc place_group {name rows x y} {
  set count [llength $rows]
  set widths [lmap row $rows { lindex $row 0 }]
  set span [tcl::mathfunc::max {*}$widths]
  set target_x [expr {$x - $span / 2}]
  set target_y [expr {$y - $count * $::row_height / 2}]
  set best ""
  set best_cost 1e30
  set ys $::level_ys
  set candidates {}
  for {set i 0} {$i + $count <= [llength $ys]} {incr i} {
    lappend candidates [list $i [expr {abs([lindex $ys $i] - $target_y)}]]
  }
  foreach candidate [lsort -real -index 1 $candidates] {
    set i [lindex $candidate 0]
    set first [lindex $ys $i]
    if {[lindex $ys [expr {$i + $count - 1}]] - $first != ($count - 1) * $::row_height} continue
    set cost_y [expr {abs($first - $target_y)}]
    if {$cost_y >= $best_cost} break
    set feasible {{-1e18 1e18}}
    for {set k 0} {$k < $count} {incr k} {
      set level [lindex $ys [expr {$i + $k}]]
      set width [lindex $widths $k]
      set starts {}
      foreach stretch [free_stretches $level] {
        lassign $stretch s0 s1
        if {$s1 - $s0 >= $width} { lappend starts [list $s0 [expr {$s1 - $width}]] }
      }
      set next {}
      foreach a $feasible {
        foreach b $starts {
          set lo [expr {max([lindex $a 0], [lindex $b 0])}]
          set hi [expr {min([lindex $a 1], [lindex $b 1])}]
          if {$lo <= $hi} { lappend next [list $lo $hi] }
        }
      }
      set feasible $next
      if {![llength $feasible]} break
    }
    foreach interval $feasible {
      lassign $interval lo hi
      set origin [lindex [lindex [dict get $::levels $first] 0] 0]
      set cx [expr {min(max($target_x, $lo), $hi)}]
      set cx [expr {$origin + int(ceil(($cx - $origin) / double($::site_width))) * $::site_width}]
      if {$cx > $hi} { set cx [expr {$cx - $::site_width}] }
      if {$cx < $lo} continue
      set cost [expr {abs($cx - $target_x) + $cost_y}]
      if {$cost < $best_cost} {
        set best [list $cx $i]
        set best_cost $cost
      }
    }
  }
  if {$best eq "" || $best_cost > $::max_move} {
    return -1
  }
  lassign $best cx i
  set placed {}
  for {set k 0} {$k < $count} {incr k} {
    set level [lindex $::level_ys [expr {$i + $k}]]
    set orient [lindex [lindex [dict get $::levels $level] 0] 2]
    set cell_x $cx
    foreach inst [lindex [lindex $rows $k] 1] {
      $inst setOrient $orient
      $inst setLocation $cell_x $level
      $inst setPlacementStatus LOCKED
      set width [[$inst getMaster] getWidth]
      occupy $cell_x $level [expr {$cell_x + $width}] [expr {$level + $::row_height}]
      set cell_x [expr {$cell_x + $width}]
    }
  }
  return [expr {$best_cost / $::dbu}]
}

# clock port behind a clock net, through clock gates, buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL"} break
      }
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# placed flops and their clock domains, for the domain of each group
set flop_places {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  lassign [$inst getLocation] fx fy
  lappend flop_places [list $fx $fy [clock_source [$clock getNet]]]
}
set main_clock [expr {[info exists ::env(SPARE_MAIN_CLOCK)] ? $::env(SPARE_MAIN_CLOCK) : "clk_core"}]

# Take the domain that holds most flops within a radius of the point, or the main clock.
proc group_domain {x y} {
  set counts [dict create]
  set reach [expr {60.0 * $::dbu}]
  foreach flop $::flop_places {
    lassign $flop fx fy domain
    if {$domain eq "" || abs($fx - $x) + abs($fy - $y) > $reach} continue
    dict incr counts $domain
  }
  set best $::main_clock
  set most 0
  dict for {domain count} $counts {
    if {$count > $most} {
      set best $domain
      set most $count
    }
  }
  return $best
}

# Points of the groups
# Lattice points stand on a staggered grid whose diamonds of the covering radius tile the plane:
# rows one radius apart, points two radii apart along a row, alternate rows shifted by one
# radius. A point inside a macro's clearance, a corridor or the clock root's keep-out is
# dropped. Spots where logic can stand and that no point then covers, along the edges of the
# band, the spine or the strip, get points chosen greedily, each where it covers most of them.
set core [$block getCoreArea]
set cx0 [$core xMin]; set cy0 [$core yMin]; set cx1 [$core xMax]; set cy1 [$core yMax]
set r [expr {round($radius * $dbu)}]
set clear [expr {round($clearance * $dbu)}]
set die [$block getDieArea]
set root_x [expr {([$die xMin] + [$die xMax]) / 2}]
set root_y [expr {([$die yMin] + [$die yMax]) / 2}]
set root_keep [expr {round(($root_clearance + 30.0) * $dbu)}]

# corridors between macros stacked in one column
set corridors {}
foreach a $macros {
  lassign $a ax0 ay0 ax1 ay1
  set above ""
  foreach b $macros {
    lassign $b bx0 by0 bx1 by1
    if {$by0 < $ay1 || min($ax1, $bx1) - max($ax0, $bx0) < 100 * $dbu} continue
    if {$above eq "" || $by0 < [lindex $above 1]} { set above $b }
  }
  if {$above eq ""} continue
  set gap [expr {[lindex $above 1] - $ay1}]
  if {$gap <= 0 || $gap > $corridor_max * $dbu} continue
  lappend corridors [list [expr {max($ax0, [lindex $above 0])}] $ay1 [expr {min($ax1, [lindex $above 2])}] [lindex $above 1]]
}
puts "spares: [llength $corridors] corridors between macros"

proc in_box {x y box {grow 0}} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 - $grow && $x <= $x1 + $grow && $y >= $y0 - $grow && $y <= $y1 + $grow}
}
proc lattice_free {x y {clear ""}} {
  if {$clear eq ""} { set clear $::clear }
  if {$x < $::cx0 + $clear || $x > $::cx1 - $clear || $y < $::cy0 + $clear || $y > $::cy1 - $clear} { return 0 }
  foreach box $::macros { if {[in_box $x $y $box $clear]} { return 0 } }
  foreach box $::corridors { if {[in_box $x $y $box $clear]} { return 0 } }
  if {$::root_clearance > 0 && abs($x - $::root_x) < $::root_keep && abs($y - $::root_y) < $::root_keep} { return 0 }
  return 1
}
# spots where logic may stand outside the corridors, on a coarse grid
proc logic_spot {x y} {
  foreach box $::corridors { if {[in_box $x $y $box]} { return 0 } }
  set level [expr {$::cy0 + int(($y - $::cy0) / $::row_height) * $::row_height}]
  if {![dict exists $::levels $level]} { return 0 }
  foreach row [dict get $::levels $level] {
    if {$x >= [lindex $row 0] && $x <= [lindex $row 1]} { return 1 }
  }
  return 0
}

# Build a group: cells, ties and the gated clock
set tie_lo [$db findMaster sg13g2_tielo]
set tie_hi [$db findMaster sg13g2_tiehi]
set enable_net [[$block findBTerm scan_en] getNet]
proc build_group {id roles domain} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells [dict create]
  foreach {role master_name} $roles {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${id}_$role"]
    dict set cells $role $inst
  }

  # Pins to tie: resets inactive, data low, and the clock enable high, the rest low or high to
  # fill the ties. Sign-off's timer stops the clock at a gate whose enable is held low even where
  # the test enable is high, which left the spare flops unclocked in every mode and the scan
  # inputs behind them unconstrained (run bank-s4). With the enable high, the flops clock every
  # cycle and hold their tied-low data.
  set high {}
  set low {}
  set free {}
  dict for {role inst} $cells {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
      if {$master eq "sg13g2_antennanp"} continue
      switch -glob -- "$master/$pin" {
        *sdf*/RESET_B - *slgcp*/GATE { lappend high $iterm }
        *sdf*/D { lappend low $iterm }
        *sdf*/SCE - *slgcp*/SCE { $iterm connect $::enable_net }
        *sdf*/SCD - */CLK { }
        default { lappend free $iterm }
      }
    }
  }
  set fill [expr {(($::tie_pins - [llength $high] % $::tie_pins) % $::tie_pins)}]
  lappend high {*}[lrange $free 0 [expr {$fill - 1}]]
  lappend low {*}[lrange $free $fill end]
  set ties {}
  foreach {kind pins master pin_name} [list lo $low $::tie_lo L_LO hi $high $::tie_hi L_HI] {
    for {set k 0} {$k * $::tie_pins < [llength $pins]} {incr k} {
      set name "spare_${id}_$kind$k"
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $pin_name] connect $net
      foreach iterm [lrange $pins [expr {$k * $::tie_pins}] [expr {($k + 1) * $::tie_pins - 1}]] {
        $iterm connect $net
      }
      dict set cells $kind$k $tie
    }
  }

  # gated clock of the two flops
  set gate [dict get $cells gate]
  [$gate findITerm CLK] connect [[$block findBTerm $domain] getNet]
  set gclk [odb::dbNet_create $block "spare_${id}_gclk"]
  $gclk setSigType CLOCK
  [$gate findITerm GCLK] connect $gclk
  foreach flop {flop0 flop1} {
    [[dict get $cells $flop] findITerm CLK] connect $gclk
  }
  return $cells
}

# Split a group's cells into rows of nearly equal width, widest cells first.
proc group_rows {cells count} {
  set rows {}
  for {set k 0} {$k < $count} {incr k} { lappend rows [list 0 {}] }
  set order [lsort -integer -decreasing -index 1 [lmap inst [dict values $cells] {
    list $inst [[$inst getMaster] getWidth] }]]
  foreach entry $order {
    lassign $entry inst width
    set best 0
    for {set k 1} {$k < $count} {incr k} {
      if {[lindex $rows $k 0] < [lindex $rows $best 0]} { set best $k }
    }
    lset rows $best [list [expr {[lindex $rows $best 0] + $width}] [concat [lindex $rows $best 1] [list $inst]]]
  }
  return $rows
}

# Create and place every group
set group_count [dict create g 0 c 0 e 0 r 0]
set moved_most 0.0
set domains [dict create]
proc add_group {kind x y} {
  set index [dict get $::group_count $kind]
  dict incr ::group_count $kind
  set id [format "%s%03d" $kind $index]
  set domain [group_domain $x $y]
  dict incr ::domains $domain
  set roles [expr {$kind eq "r" ? $::reduced_roles : $::full_roles}]
  set cells [build_group $id $roles $domain]
  set rows [group_rows $cells [expr {$kind eq "r" ? 2 : 3}]]
  set moved [place_group spare_$id $rows $x $y]

  # Where fixed cells crowd the point (the pin registers at a corridor's mouth), try points
  # up to a third of a radius away, nearest first.
  if {$moved < 0} {
    set step [expr {round(10.0 * $::dbu)}]
    set reach [expr {$::r / 3}]
    set tries {}
    for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
      for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
        set d [expr {abs($dx) + abs($dy)}]
        if {$d > 0 && $d <= $reach} { lappend tries [list $dx $dy $d] }
      }
    }
    foreach try [lsort -integer -index 2 $tries] {
      lassign $try dx dy d
      if {$kind ne "r" && ![lattice_free [expr {$x + $dx}] [expr {$y + $dy}] [expr {$::clear / 2}]]} continue
      set moved [place_group spare_$id $rows [expr {$x + $dx}] [expr {$y + $dy}]]
      if {$moved >= 0} {
        set moved [expr {$moved + $d / $::dbu}]
        break
      }
    }
  }

  # Drop a group that finds no free sites within the move bound, and say so.
  if {$moved < 0} {
    set block [ord::get_db_block]
    foreach inst [dict values $cells] { odb::dbInst_destroy $inst }
    foreach net [$block getNets] {
      if {[string match "spare_${id}_*" [$net getName]]} { odb::dbNet_destroy $net }
    }
    dict incr ::group_count $kind -1
    dict incr ::domains $domain -1
    utl::warn FLW 923 [format "spares: no free sites within %.0f um of %.1f %.1f, group dropped" \
      [expr {($::max_move + $::r / 3) / $::dbu}] [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
    return ""
  }

  # Keep the logic and ties, but leave the flops and the gate free, or the tree builder stops.
  dict for {role inst} $cells {
    if {$role in {flop0 flop1 gate}} continue
    $inst setDoNotTouch 1
    if {[string match {[lh][oi][0-9]} $role]} { [[ord::get_db_block] findNet spare_${id}_${role}_net] setDoNotTouch 1 }
  }
  set ::moved_most [expr {max($::moved_most, $moved)}]
  set bx0 1e18; set by0 1e18; set bx1 -1e18; set by1 -1e18
  foreach inst [dict values $cells] {
    set box [$inst getBBox]
    set bx0 [expr {min($bx0, [$box xMin])}]; set by0 [expr {min($by0, [$box yMin])}]
    set bx1 [expr {max($bx1, [$box xMax])}]; set by1 [expr {max($by1, [$box yMax])}]
  }
  set ::last_centre [list [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]]
  set ::last_move [expr {abs([lindex $::last_centre 0] - $x) + abs([lindex $::last_centre 1] - $y)}]
  puts [format "spares: spare_%s at %.1f %.1f on %s, %.1f um from its point" $id \
    [expr {$x / $::dbu}] [expr {$y / $::dbu}] $domain $moved]
  return $id
}

set step [expr {round(15.0 * $dbu)}]
set fine [expr {round(2.5 * $dbu)}]
set points {}
set rows_out [expr {int(($cy1 - $cy0) / $r) + 2}]
set cols_out [expr {int(($cx1 - $cx0) / 2 / $r) + 2}]
for {set j 0} {$j <= $rows_out} {incr j} {
  for {set i -1} {$i <= $cols_out} {incr i} {
    set x [expr {$cx0 + $clear + 2 * $r * $i + ($j % 2 ? $r : 0)}]
    set y [expr {$cy0 + $clear + $r * $j}]
    if {![lattice_free $x $y]} continue
    if {[add_group g $x $y] ne ""} { lappend points [list {*}$::last_centre $::last_move] }
  }
}
set lattice_count [llength $points]

# spots where logic can stand, and those that the lattice leaves uncovered
set uncovered {}
set spot_count 0
for {set y [expr {$cy0 + $step / 2}]} {$y < $cy1} {incr y $step} {
  for {set x [expr {$cx0 + $step / 2}]} {$x < $cx1} {incr x $step} {
    if {![logic_spot $x $y]} continue
    incr spot_count
    set covered 0
    foreach point $points {
      lassign $point px py moved
      if {abs($px - $x) + abs($py - $y) <= $r - $moved} { set covered 1; break }
    }
    if {!$covered} { lappend uncovered [list $x $y] }
  }
}
puts "spares: $lattice_count points on the staggered grid leave [llength $uncovered] of $spot_count spots uncovered"

# Cover the rest greedily. A narrow channel beside a macro may take a point at half the clearance,
# and a spot that no free point reaches (a margin beside a macro) is counted and left. An added
# point counts a spot as covered only within one spot pitch less than the radius, so that the
# logic between the spots is covered too. The grid's diamonds tile exactly and need no such margin.
set reach [expr {$r - $step}]
set tried [dict create]
set added 0
set unreached 0
while {[llength $uncovered]} {
  lassign [lindex $uncovered 0] ux uy
  set best ""
  set best_gain 0
  foreach clear_here [list $clear [expr {$clear / 2}]] {
    for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
      for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
        if {abs($dx) + abs($dy) > $reach} continue
        set x [expr {$ux + $dx}]
        set y [expr {$uy + $dy}]
        if {[dict exists $tried "$x $y"] || ![lattice_free $x $y $clear_here]} continue
        set gain 0
        foreach spot $uncovered {
          if {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y) <= $reach} { incr gain }
        }
        if {$gain > $best_gain} {
          set best [list $x $y]
          set best_gain $gain
        }
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    incr unreached
    set uncovered [lrange $uncovered 1 end]
    continue
  }
  dict set tried $best 1
  if {[add_group g {*}$best] eq ""} continue
  incr added
  lassign $::last_centre bx by
  set left {}
  foreach spot $uncovered {
    if {abs([lindex $spot 0] - $bx) + abs([lindex $spot 1] - $by) > $reach - $::last_move} { lappend left $spot }
  }
  set uncovered $left
}
puts "spares: $added points added where the grid left spots uncovered, $unreached spots beside macros out of reach"

# groups along each corridor's middle: full groups in the wide ones, reduced sets in the others
set corridor_points {}
foreach box $corridors {
  lassign $box x0 y0 x1 y1
  set height [expr {$y1 - $y0}]
  set reach [expr {$r - $height / 2}]
  set count [expr {max(1, int(ceil(($x1 - $x0) / double(2 * $reach))))}]
  set kind [expr {$height >= $full_corridor * $dbu ? "c" : "r"}]
  for {set k 0} {$k < $count} {incr k} {
    lappend corridor_points [list $kind [expr {$x0 + ($x1 - $x0) * (2 * $k + 1) / (2 * $count)}] [expr {($y0 + $y1) / 2}]]
  }
}

# extra groups beside the units that register and control fixes touch most
set extra_points {}
foreach unit $extra_units {
  set sx 0.0; set sy 0.0; set n 0
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [$inst getName]]} continue
    lassign [$inst getLocation] ix iy
    set sx [expr {$sx + $ix}]; set sy [expr {$sy + $iy}]; incr n
  }
  if {!$n} { utl::error FLW 922 "spares: no cells of unit $unit" }
  set ux [expr {round($sx / $n)}]; set uy [expr {round($sy / $n)}]
  if {$root_clearance > 0 && abs($ux - $root_x) < $root_keep && abs($uy - $root_y) < $root_keep} {
    set uy [expr {$root_y + ($uy < $root_y ? -$root_keep : $root_keep)}]
  }
  lappend extra_points [list $unit $ux $uy]
}

foreach point $corridor_points {
  add_group {*}$point
}
foreach point $extra_points {
  lassign $point unit ux uy
  set id [add_group e $ux $uy]
  puts "spares: group spare_$id beside $unit"
}
set total 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { incr total }
}
puts [format "spares: %d grid, %d corridor, %d extra groups and %d reduced sets, %d cells; largest move %.1f um" \
  [dict get $group_count g] [dict get $group_count c] [dict get $group_count e] [dict get $group_count r] $total $moved_most]
dict for {domain count} $domains {
  puts "spares: $count groups clocked from $domain"
}
