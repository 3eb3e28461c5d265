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

# Feed each gate through a buffer of its own, so that each can move up the chain on its own.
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

# Registers below a clock net, through the tree's buffers and inverters, and through clock gates
# only when asked
proc clock_registers {net through_gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
      lappend found $inst
      continue
    }
    if {[string match "*lgcp*" $master] && !$through_gates} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_registers [$output getNet] $through_gates]
      }
    }
  }
  return $found
}

proc mean_arrival {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $insts])}]
}

proc pin_arrival {inst pin} {
  get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise
}

# Move each gate's feed up its tap's delay chain
# A gate and the tree behind it came up to 0.6 ns after the free registers of its tap, and set
# the flat skew (0.983 ns against 0.8, run top-p36). Each gate's feed now hangs on a branch
# buffer at the tap, driven from the chain's net that comes earlier by that difference. The
# branch keeps the feeds' long wires off the chain's small buffers, which they slowed by up to
# 0.6 ns a stage.
estimate_parasitics -placement
set tap_means [dict create]
set moves {}
foreach entry $feeds {
  lassign $entry feed gate tap_net
  set tap_name [$tap_net getName]
  if {![dict exists $tap_means $tap_name]} {
    dict set tap_means $tap_name [mean_arrival [clock_registers $tap_net 0]]
  }
  set late [expr {[mean_arrival [clock_registers [[$gate findITerm GCLK] getNet] 1]] - [dict get $tap_means $tap_name]}]

  # chain nets from the tap's input back to the H-tree node
  set tap [[$tap_net getFirstOutput] getInst]
  set input_net [[$tap findITerm A] getNet]
  set input_arrival [pin_arrival $tap A]
  set best $input_net
  set best_error [expr {abs($late)}]
  set net $input_net
  while {$net ne "NULL"} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} break
    set arrival [pin_arrival [$source getInst] [[$source getMTerm] getName]]
    set error [expr {abs($input_arrival - $arrival - $late)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    if {![string match clock_delay_* [[$source getInst] getName]]} break
    set net [[[$source getInst] findITerm A] getNet]
  }
  lappend moves [list $feed $tap $best]
  puts [format "clock gates: %s %.3f ns after its tap, fed from %s" [$gate getName] $late [$best getName]]
}

# Hang every feed on a branch buffer of the chain net that it takes, beside its tap, with at most
# eight feeds a branch. A branch on the tap's own input comes out with the tap, so no feed loads
# the tap's output. Liberty allows a fanout of 8, and one chain net fed 11 gates at the first
# layout of the release 1.4 RTL.
set branches [dict create]
set branch_count 0
foreach move $moves {
  lassign $move feed tap net
  set key [$net getName]
  if {![dict exists $branches $key] || [lindex [dict get $branches $key] 1] >= 8} {
    set index $branch_count
    incr branch_count
    set branch [odb::dbInst_create $block [$tap getMaster] "clock_gate_branch_$index"]
    set branch_net [odb::dbNet_create $block "clock_gate_branch_net_$index"]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $net
    [$branch findITerm X] connect $branch_net
    lassign [$tap getLocation] tap_x tap_y
    $branch setLocation $tap_x $tap_y
    $branch setPlacementStatus PLACED
    set_dont_touch [get_cells clock_gate_branch_$index]
    dict set branches $key [list $branch_net 0]
  }
  lassign [dict get $branches $key] branch_net loads
  set input [$feed findITerm A]
  $input disconnect
  $input connect $branch_net
  dict set branches $key [list $branch_net [expr {$loads + 1}]]
  set_dont_touch [get_cells [$feed getName]]
}
puts "clock gates: $branch_count branch buffers on the delay chains"
detailed_placement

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
