# Port buffers of l2c_top

# Buffer the ports here and put each buffer into the region of the logic that it serves. The
# placer keeps a cell of no region out of every region's box, so the flow's own port buffers
# sat beyond the cluster ports' boxes, up to 700 um from their pins, and every cluster link bit
# crossed its port twice (run top-p25).
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

buffer_ports

# Give the scan outputs a buffer of size 4. Each runs from a bank's chain end to the south pins,
# up to 1.3 mm, and a buffer of size 1 took 0.66 ns of scan_out[31] (run top-s4).
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]] || [$port getNet] eq "NULL"} continue
  foreach term [[$port getNet] getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_buf_1 [[[$term getInst] getMaster] getName]]} {
      replace_cell [$term getInst] sg13g2_buf_4
    }
  }
}

# join each new buffer to the most common region on its logic side
set joined 0
set free 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set counts [dict create]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} {
      # keep the port net, so that the buffer stays through the placer's buffer removal
      $net setDoNotTouch 1
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr counts [$group getName]
      }
    }
  }
  if {![dict size $counts]} {
    incr free
    continue
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  [$block findGroup $best] addInst $inst
  incr joined
}
puts "ports: $joined port buffers joined a region, $free stay free"
