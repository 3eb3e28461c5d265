# Hand-off views of a routed level

read_db $::env(DB_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set step $::env(HANDOFF_STEP)
puts "handoff: $step of [$block getName] from $::env(DB_IN)"

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}

# supply wires of a net on one layer, as {x1 y1 x2 y2} in microns
proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}

# Abstract, pin table and supply pins
if {$step eq "abstract"} {
  set lef $::env(LEF_OUT)
  set layer $::env(SUPPLY_LAYER)
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file

  # Add the supply pins where the abstract has none, from the straps on the supply layer.
  set pins ""
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$net getName]
    if {[regexp "\n  PIN $name\n" $text]} {
      puts "handoff: supply pin $name written by the abstract"
      continue
    }
    set boxes [supply_boxes $net $layer]
    if {![llength $boxes]} {
      error "handoff: supply net $name has no wire on $layer"
    }
    append pins "  PIN $name\n    DIRECTION INOUT ;\n    USE $type ;\n    PORT\n      LAYER $layer ;\n"
    foreach box $boxes {
      append pins "        RECT  [join $box { }] ;\n"
    }
    append pins "    END\n  END $name\n"
    puts "handoff: supply pin $name added with [llength $boxes] shapes on $layer"
  }
  if {$pins ne ""} {
    set at [string first "\n  OBS\n" $text]
    if {$at < 0} {
      set at [string first "\nEND [$block getName]\n" $text]
    }
    set text "[string range $text 0 $at]$pins[string range $text $at+1 end]"
  }

  # Take the supply layer out of the obstructions where it carries supply straps alone, so that
  # the chip can reach the straps. Signal wires on it keep the layer blocked.
  set signal_shapes 0
  set walk [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walk begin $wire
    while {[$walk next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
        incr signal_shapes
      }
    }
  }
  if {$signal_shapes == 0 && $::env(OPEN_SUPPLY_LAYER)} {
    regsub "\n    LAYER $layer ;\n(\\s+RECT \[^\n\]+\n)+" $text "\n" text
    puts "handoff: $layer left open but for the supply pins"
  } else {
    puts "handoff: $layer kept as obstruction, $signal_shapes signal shapes on it"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "handoff: wrote $lef"

  # one row for each pin shape: name, direction, use, layer, side and box
  set die [$block getDieArea]
  set table [open $::env(PINS_OUT) w]
  puts $table "pin,direction,use,layer,side,x1,y1,x2,y2"
  set rows 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set sides {}
        if {[$box xMin] <= [$die xMin]} { lappend sides W }
        if {[$box xMax] >= [$die xMax]} { lappend sides E }
        if {[$box yMin] <= [$die yMin]} { lappend sides S }
        if {[$box yMax] >= [$die yMax]} { lappend sides N }
        if {![llength $sides]} { set sides inside }
        puts $table [join [list [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] \
          [[$box getTechLayer] getName] [join $sides {}] \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] ,]
        incr rows
      }
    }
  }
  close $table
  puts "handoff: wrote $::env(PINS_OUT), $rows pin shapes"
}

# DEF for the extraction, which reads no database of the router
if {$step eq "def"} {
  write_def $::env(DEF_OUT)
  puts "handoff: wrote $::env(DEF_OUT)"
}

# Final netlists, with every cell and without the physical-only ones
if {$step eq "netlist"} {
  write_verilog -include_pwr_gnd $::env(PHYSICAL_OUT)
  puts "handoff: wrote $::env(PHYSICAL_OUT)"

  # Fill, decap, tap, end cap and antenna diode masters have no logic.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  set counts {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical} {
      dict incr counts $name
    }
  }
  dict for {name count} $counts {
    puts "handoff: left out $count of $name"
  }
  write_verilog -remove_cells $physical $::env(NETLIST_OUT)
  puts "handoff: wrote $::env(NETLIST_OUT)"
}

# One mode's constraints as read on the routed layout, with the port references resolved
if {$step eq "sdc"} {
  foreach lib $::env(LIBS) { read_liberty $lib }
  read_spef $::env(SPEF_IN)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_IN)
  set_propagated_clock [all_clocks]
  write_sdc -digits 6 $::env(SDC_OUT)
  puts "handoff: wrote $::env(SDC_OUT) from $::env(SDC_IN)"
}
