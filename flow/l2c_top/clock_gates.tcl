# Clock gates higher in the tree

# Feed every clock gate from the net of its tap through a buffer of its own. Below a leaf of
# the tree builder, a gate and the subtree behind it came about 0.8 ns after the free registers
# of the same tap, which broke the port skew (0.527 ns against 0.5, run top-p30) and the flat
# skew (1.38 ns against 0.8, run top-p35). The tree is built of inverters as well as buffers,
# so a gate behind an odd number of them is fed by an inverter.
set block [ord::get_db_block]
set db [ord::get_db]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match "*lgcp*" [[$inst getMaster] getName]]} continue

  # Spare gates stay under the tree builder's leaves with the registers around them. Hung on the
  # delay chains, the 132 spare feeds loaded them and put the crossbar's registers 0.77 ns after
  # the mean arrival (flat skew 1.099 ns against 0.8, run top-s2).
  if {[string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} break
    if {[string match sg13g2_inv* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  # Gates on a port's net (the spare gates of pclk) are left to the tree builder.
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  dict lappend groups [list [$net getName] $inverted] $inst
}

# Feed each gate through a buffer of its own, so that each can move along the chain on its own.
set feeds {}
dict for {key gates} $groups {
  lassign $key net_name inverted
  set tap_net [$block findNet $net_name]
  foreach gate $gates {
    set index [llength $feeds]
    set master [$db findMaster [expr {$inverted ? "sg13g2_inv_8" : "sg13g2_buf_8"}]]
    set feed [odb::dbInst_create $block $master "clock_gate_feed_$index"]
    set feed_net [odb::dbNet_create $block "clock_gate_feed_net_$index"]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $tap_net
    [$feed findITerm [expr {$inverted ? "Y" : "X"}]] connect $feed_net
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect $feed_net
    lassign [$gate getLocation] gate_x gate_y
    $feed setLocation $gate_x $gate_y
    $feed setPlacementStatus PLACED
    lappend feeds [list $feed $gate $tap_net]
  }
}
puts "clock gates: [dict size $groups] taps feed [llength $feeds] gates"

# Balance the taps' chains and hang each feed on a chain net, from the placement's estimate.
# The routed layout is balanced again in the same way before its last repair.
estimate_parasitics -placement
source $::env(TOP_FLOW)/clock_balance.tcl
detailed_placement
estimate_parasitics -placement
clock_balance_report placed

# Delay early registers of clk_core
# Registers on a shallow branch of a tap came up to 0.7 ns before the mean arrival, among them
# AXI4 slice registers, which broke the port skew (run top-p34). Put delay buffers ahead of
# each group of registers on one leaf net that comes more than 0.4 ns early. The buffers are
# of size 4, because the last one drives the group, and size 2 gave a clock slew of 156 ps
# against 150 (run top-p40).
proc clock_port {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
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

estimate_parasitics -placement
set arrivals [dict create]
set count_sinks 0
set total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [clock_port $net] ne "clk_core"} continue
  set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
  dict lappend arrivals [$net getName] [list [$inst getName] $arrival]
  set total [expr {$total + $arrival}]
  incr count_sinks
}
set mean [expr {$total / $count_sinks}]
set stage 0.15
set delayed 0
foreach {net_name sinks} $arrivals {
  set pins {}
  set earliest 99.0
  foreach sink $sinks {
    lassign $sink name arrival
    if {$arrival < $mean - 0.4} {
      lappend pins [sta::find_pin "$name/CLK"]
      set earliest [expr {min($earliest, $arrival)}]
    }
  }
  if {![llength $pins]} continue
  set stages [expr {int(ceil(($mean - 0.3 - $earliest) / $stage))}]
  for {set k 0} {$k < $stages} {incr k} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name clock_skew -net_name clock_skew_net]
    set_dont_touch $buffer
  }
  incr delayed [llength $pins]
  puts [format "clock skew: %d registers on %s %.3f ns early, %d delay stages" [llength $pins] $net_name [expr {$mean - $earliest}] $stages]
}
puts [format "clock skew: mean clk_core arrival %.3f ns over %d registers, %d delayed" $mean $count_sinks $delayed]
