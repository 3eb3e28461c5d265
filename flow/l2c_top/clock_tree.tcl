# Clock trunk and H-tree of l2c_top

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster sg13g2_buf_16]
set tap_master [$db findMaster sg13g2_buf_8]
set delay_master [$db findMaster sg13g2_buf_2]
set ::clock_buffers {}

# Place a clock buffer on the nearest row site and drive a new net from it
proc clock_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_distance 1e30
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set distance [expr {abs($row_y - $y * $dbu)}]
    if {$distance > $best_distance} {
      continue
    }
    if {$x * $dbu < [$box xMin] || $x * $dbu + [$master getWidth] > [$box xMax]} {
      continue
    }
    set best $row
    set best_distance $distance
  }
  if {$best eq ""} {
    utl::error FLW 910 "no row for clock buffer $name at $x $y"
  }
  set site [[$best getSite] getWidth]
  set origin [[$best getBBox] xMin]
  set location_x [expr {$origin + round(($x * $dbu - $origin) / double($site)) * $site}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$best getOrient]
  $inst setLocation $location_x [[$best getBBox] yMin]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  lappend ::clock_buffers $name
  return $output_net
}

# Lay buffers along a straight run, one every spacing, and return the last net
proc clock_run {master prefix x0 y0 x1 y1 spacing input_net} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set net [clock_buffer $master ${prefix}_$i $x $y $net]
  }
  return $net
}

# Find the clock and its sinks
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set bank_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "l2c_bank"} {
    lappend bank_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $bank_pins] != 4} {
  utl::error FLW 911 "expected four bank clock pins on clk_core, found [llength $bank_pins]"
}
puts "clock_tree: [llength $bank_pins] bank clock pins and [llength $top_sinks] top sinks on clk_core"

# Take the banks' internal clock latency from their slow timing view
source $::env(TOP_FLOW)/bank_latency.tcl
set bank_latency $::bank_latency

# Bank clock pins, which the mirrored banks put at equal distance from the centre
set pin_points {}
foreach iterm $bank_pins {
  set box [$iterm getBBox]
  lappend pin_points [list [$iterm getInst] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set band_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set spacing $::env(CLOCK_TRUNK_SPACING)

# Detach every sink from the port net
foreach iterm [concat $bank_pins $top_sinks] {
  $iterm disconnect
}

# Run the trunk north in the west margin and east along the band
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set net [clock_buffer $trunk_master clock_trunk_0 $pin_x 4.0 $clock_net]
set net [clock_run $trunk_master clock_trunk_north $pin_x 4.0 $pin_x $band_y $spacing $net]
set centre_net [clock_run $trunk_master clock_trunk_east $pin_x $band_y $centre_x $band_y $spacing $net]

# Build the H-tree: equal runs west and east, then north and south to each bank pin
set branch_nets {}
foreach side {west east} {
  set side_points {}
  foreach point $pin_points {
    set x [lindex $point 1]
    if {($side eq "west" && $x < $centre_x) || ($side eq "east" && $x > $centre_x)} {
      lappend side_points $point
    }
  }
  set end_x 0.0
  foreach point $side_points {
    set end_x [expr {$end_x + [lindex $point 1] / [llength $side_points]}]
  }
  set end_net [clock_run $trunk_master clock_h_$side $centre_x $band_y $end_x $band_y $spacing $centre_net]
  dict set branch_nets $side $end_net
  foreach point $side_points {
    lassign $point inst x y
    set leaf_y [expr {$y > $band_y ? $y - 20.0 : $y + 20.0}]
    set leaf_net [clock_buffer $trunk_master clock_leaf_[$inst getName] $x $leaf_y $end_net]
    [$inst findITerm clk_core] connect $leaf_net
  }
}

# Group the top's sinks by the part of the band and spine that holds each:
# the band's ends, where the cluster ports sit, the centre, and the spine's
# north and south ends
set band_low 0.0
set band_high [expr {[$die yMax] / double($dbu)}]
set spine_west 0.0
set spine_east [expr {[$die xMax] / double($dbu)}]
foreach iterm $bank_pins {
  set box [[$iterm getInst] getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$y1 < $band_y} {
    set band_low [expr {max($band_low, $y1)}]
  } else {
    set band_high [expr {min($band_high, $y0)}]
  }
  if {$x1 < $centre_x} {
    set spine_west [expr {max($spine_west, $x1)}]
  } else {
    set spine_east [expr {min($spine_east, $x0)}]
  }
}
set port_reach [expr {($spine_west - [$die xMin] / double($dbu)) * 2.0 / 3.0}]
set groups {}
foreach iterm $top_sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y > $band_high} {
    set group spine_north
  } elseif {$y < $band_low} {
    set group spine_south
  } elseif {$x < [$die xMin] / double($dbu) + $port_reach} {
    set group band_west
  } elseif {$x > [$die xMax] / double($dbu) - $port_reach} {
    set group band_east
  } else {
    set group centre
  }
  dict lappend groups $group [list $iterm $x $y]
}

# Give each group a tap, fed from the nearest H-tree node through a delay chain.
# The chain stands for the banks' internal latency, less the tree that the tree
# builder adds below the tap, so that the top's registers and the banks'
# registers are clocked together. This sizing is an estimate, which the
# balance step corrects by whole stages once the tree can be timed.
set tap_nets {}
set stage_delay $::env(CLOCK_DELAY_STAGE)
set subtree_delay $::env(CLOCK_SUBTREE_DELAY)
dict for {name members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set tap_x [expr {$sum_x / [llength $members]}]
  set tap_y [expr {$sum_y / [llength $members]}]
  switch -glob $name {
    *west {
      set feed [dict get $branch_nets west]
      set extra $bank_latency
    }
    *east {
      set feed [dict get $branch_nets east]
      set extra $bank_latency
    }
    default {
      set feed $centre_net
      set extra [expr {$bank_latency + [llength [lsearch -all $::clock_buffers clock_h_west_*]] * $stage_delay}]
    }
  }
  set stages [expr {max(0, int(round(($extra - $subtree_delay) / $stage_delay)))}]
  set net $feed
  for {set i 1} {$i <= $stages} {incr i} {
    set net [clock_buffer $delay_master clock_delay_${name}_$i $tap_x $tap_y $net]
  }
  set tap_net [clock_buffer $tap_master clock_tap_$name $tap_x $tap_y $net]
  foreach member $members {
    [lindex $member 0] connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  puts [format "clock_tree: tap %s with %d sinks at %.1f %.1f behind %d delay stages" \
    $name [llength $members] $tap_x $tap_y $stages]
}

# Add the nets behind clock gates and the APB clock, which the tree builder
# only builds when they are named
set cts_nets $tap_nets
set pending $tap_nets
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [[$block findNet $name] getITerms] {
    if {![string match "*lgcp*" [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL" && [lsearch $cts_nets [$gated getName]] < 0} {
      lappend cts_nets [$gated getName]
      lappend pending [$gated getName]
    }
  }
}
set apb_port [$block findBTerm pclk]
if {$apb_port ne "NULL"} {
  lappend cts_nets [[$apb_port getNet] getName]
}

# Keep the resizer off the hand-built tree
foreach name $::clock_buffers {
  set_dont_touch [get_cells $name]
}
puts "clock_tree: [llength $::clock_buffers] buffers in the trunk, H-tree and delay chains"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -clk_nets $cts_nets]
