# Clock balance of the taps and gate feeds

# Bring the registers of every tap and of every gated group to the banks' mean register arrival,
# as the current parasitics time them: the placement's estimate after the tree, the scaled
# extraction once routed. Each tap's delay chain grows or shrinks by whole stages, and each gate
# feed hangs on the chain net that comes closest. A stage's delay follows the branches and wires
# that it drives, so chains sized by the per-stage estimate alone came out up to 0.33 ns off once
# routed (run top-r4).

set ::balance_block [ord::get_db_block]
set ::balance_stage_master [[ord::get_db] findMaster sg13g2_buf_2]

# Take the slow corner's arrivals, midway between early and late, as flat timing does.
set ::balance_scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
foreach scene [sta::scenes] {
  if {[$scene name] eq "slow"} { set ::balance_scene slow }
}

proc balance_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock balance: no pin $pin_name"
  }
  with_output_to_variable text [list report_arrival -scene $::balance_scene -digits 6 $pin]
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock balance: no clk_core arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc balance_mean {pins} {
  if {![llength $pins]} { return "" }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [balance_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Collect register clock pins below a net through the tree's buffers and inverters and the spare
# gates. The hand-built cells head groups of their own, and so do the design's gates unless asked.
proc balance_sinks {net through_gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} { lappend found "$name/CLK" }
      continue
    }
    if {[regexp {^clock_(gate_feed|gate_branch|delay|tap)_} $name]} continue
    if {[string match *lgcp* $master]} {
      if {!$through_gates && ![string match spare_* $name]} continue
    } elseif {![regexp {^sg13g2_(buf|inv)_} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[balance_sinks [$output getNet] $through_gates]
      }
    }
  }
  return $found
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "clock balance: [$inst getName] has no output"
}

# Arrival at the driver of a net
proc balance_net_arrival {net} {
  set driver [$net getFirstOutput]
  return [balance_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

# Move an input of a hand-built cell to another net. The cells are dont_touch, which the
# database also enforces on connections.
proc balance_connect {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch 1
}

proc balance_place {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Add a delay stage of a tap's chain beside the tap, driven from the given net
proc balance_add_stage {group net} {
  set index 1
  while {[$::balance_block findInst clock_delay_${group}_$index] ne "NULL"} { incr index }
  set name clock_delay_${group}_$index
  set stage [odb::dbInst_create $::balance_block $::balance_stage_master $name]
  set output [odb::dbNet_create $::balance_block ${name}_net]
  $output setSigType CLOCK
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $output
  set tap [$::balance_block findInst clock_tap_$group]
  balance_place $stage {*}[$tap getLocation]
  $stage setDoNotTouch 1
  dict lappend ::balance_stages $group $name
  incr ::balance_added
  return $output
}

# Nets of a tap's delay chain, from the tree node to the tap's input
proc balance_chain {tap} {
  set nets {}
  set net [[$tap findITerm A] getNet]
  while {1} {
    set nets [linsert $nets 0 $net]
    set source [$net getFirstOutput]
    if {$source eq "NULL" || ![string match clock_delay_* [[$source getInst] getName]]} break
    set net [[[$source getInst] findITerm A] getNet]
  }
  return $nets
}

# Nets that a group's feeds can take: its chain, its tree node and the stages that the chain
# no longer passes through
proc balance_candidates {group} {
  set tap [$::balance_block findInst clock_tap_$group]
  set nets [balance_chain $tap]
  if {[dict exists $::balance_stages $group]} {
    foreach name [dict get $::balance_stages $group] {
      set net [[balance_output [$::balance_block findInst $name]] getNet]
      if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
    }
  }
  return $nets
}

proc balance_stage_delay {tap} {
  set nets [balance_chain $tap]
  set stages [expr {[llength $nets] - 1}]
  if {$stages < 1} { return $::env(CLOCK_DELAY_STAGE) }
  set first [[[lindex $nets 1] getFirstOutput] getInst]
  return [expr {([balance_arrival "[$tap getName]/A"] - [balance_arrival "[$first getName]/A"]) / $stages}]
}

proc balance_taps {} {
  return [lmap name $::balance_tap_names { $::balance_block findInst $name }]
}

proc balance_nearest_group {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach tap [balance_taps] {
    lassign [$tap getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} {
      set best [string range [$tap getName] [string length clock_tap_] end]
      set best_distance $distance
    }
  }
  return $best
}

# Target: the banks' clock pins plus the bank's own mean register latency
proc balance_target {} {
  set file [open $::env(BANK_CLOCK_FILE)]
  set latency ""
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "clk_core"} { set latency [lindex $line 1] }
  }
  close $file
  if {![string is double -strict $latency]} {
    error "clock balance: $::env(BANK_CLOCK_FILE) gives no clk_core latency"
  }
  set pins {}
  foreach inst [$::balance_block getInsts] {
    if {[[$inst getMaster] getName] eq "l2c_bank"} { lappend pins "[$inst getName]/clk_core" }
  }
  if {![llength $pins]} {
    error "clock balance: no bank clock pin"
  }
  return [expr {[balance_mean $pins] + $latency}]
}

# Shift each tap by whole stages of its own chain
proc balance_tap_chains {target} {
  set shifted 0
  foreach tap [balance_taps] {
    set group [string range [$tap getName] [string length clock_tap_] end]
    set sinks [balance_sinks [[balance_output $tap] getNet] 0]
    if {![llength $sinks]} continue
    set mean [balance_mean $sinks]
    set stage [balance_stage_delay $tap]
    set shift [expr {int(round(($mean - $target) / $stage))}]
    set nets [balance_chain $tap]

    # Shift only for a clear gain, since each shift moves the loads of the chain too.
    if {abs($mean - $target) - abs($mean - $target - $shift * $stage) < $::balance_tolerance / 2} {
      set shift 0
    }
    if {$shift > 0} {
      set shift [expr {min($shift, [llength $nets] - 1)}]
      balance_connect $tap A [lindex $nets end-$shift]
      puts [format "clock balance: tap %s %+.3f ns off, %.3f ns a stage, %d stages fewer" $group [expr {$mean - $target}] $stage $shift]
    } elseif {$shift < 0} {
      set net [lindex $nets end]
      for {set i 0} {$i < -$shift} {incr i} {
        set net [balance_add_stage $group $net]
      }
      balance_connect $tap A $net
      puts [format "clock balance: tap %s %+.3f ns off, %.3f ns a stage, %d stages more" $group [expr {$mean - $target}] $stage [expr {-$shift}]]
    }
    if {$shift != 0} { incr shifted }
  }
  return $shifted
}

# Hang every feed on a branch of the chain net that comes closest. Branches stand beside their
# tap and take at most eight feeds, the cells' fanout limit.
proc balance_feeds {target tolerance} {
  set moved 0
  set stage_delays [dict create]
  set feeds {}
  foreach inst [$::balance_block getInsts] {
    if {[string match clock_gate_feed_* [$inst getName]]} { lappend feeds $inst }
  }
  foreach feed $feeds {
    set sinks [balance_sinks [[balance_output $feed] getNet] 1]
    if {![llength $sinks]} continue
    set mean [balance_mean $sinks]
    set driver [[[$feed findITerm A] getNet] getFirstOutput]
    set driver [$driver getInst]
    set source [[$driver findITerm A] getNet]
    set group [balance_nearest_group $driver]
    set delay [expr {$mean - [balance_net_arrival $source]}]
    set want [expr {$target - $delay}]

    # pick the closest chain net, adding stages beyond the chain's last while that comes early
    set best ""
    set best_arrival 0.0
    set latest ""
    set latest_arrival -1e30
    foreach net [balance_candidates $group] {
      set arrival [balance_net_arrival $net]
      if {$best eq "" || abs($arrival - $want) < abs($best_arrival - $want)} {
        set best $net
        set best_arrival $arrival
      }
      if {$arrival > $latest_arrival} {
        set latest $net
        set latest_arrival $arrival
      }
    }
    if {![dict exists $stage_delays $group]} {
      dict set stage_delays $group [balance_stage_delay [$::balance_block findInst clock_tap_$group]]
    }
    set stage [dict get $stage_delays $group]
    while {$best eq $latest && $want - $best_arrival > 0.6 * $stage} {
      set best [balance_add_stage $group $best]
      set best_arrival [expr {$best_arrival + $stage}]
      set latest $best
    }

    # Leave a feed where it is unless the move gains, so that a routed layout changes little.
    set on_tap [string match clock_tap_* [$driver getName]]
    set now [expr {$mean - $target}]
    set after [expr {$best_arrival - $want}]
    if {!$on_tap && ($best eq $source || abs($now) < $tolerance || abs($now) - abs($after) < 0.5 * $tolerance)} continue

    # a branch on that net with room, or a new one beside the tap
    set branch ""
    foreach iterm [$best getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match clock_gate_branch_* [$inst getName]]} continue
      if {[llength [[[balance_output $inst] getNet] getITerms]] <= 8} {
        set branch $inst
        break
      }
    }
    if {$branch eq ""} {
      set index 0
      while {[$::balance_block findInst clock_gate_branch_$index] ne "NULL"} { incr index }
      set tap [$::balance_block findInst clock_tap_$group]
      set branch [odb::dbInst_create $::balance_block [$tap getMaster] clock_gate_branch_$index]
      set branch_net [odb::dbNet_create $::balance_block clock_gate_branch_net_$index]
      $branch_net setSigType CLOCK
      [$branch findITerm A] connect $best
      [$branch findITerm X] connect $branch_net
      balance_place $branch {*}[$tap getLocation]
      $branch setDoNotTouch 1
      incr ::balance_added
    }
    balance_connect $feed A [[balance_output $branch] getNet]
    incr moved
    puts [format "clock balance: %s %+.3f ns off, to %s (%+.3f ns expected)" [$feed getName] $now [$best getName] $after]
  }
  return $moved
}

# Remove branches and chain stages that drive nothing, and their nets
proc balance_sweep {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$::balance_block getInsts] {
      if {![regexp {^clock_(gate_branch|delay)_} [$inst getName]]} continue
      set net [[balance_output $inst] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      incr ::balance_removed
    }
  }
}

# Report each group's offset from the target and the spread of the groups
proc clock_balance_report {label} {
  set target [balance_target]
  set offsets {}
  foreach tap [balance_taps] {
    set sinks [balance_sinks [[balance_output $tap] getNet] 0]
    if {[llength $sinks]} {
      lappend offsets [list [$tap getName] [expr {[balance_mean $sinks] - $target}] [llength $sinks]]
    }
  }
  foreach inst [$::balance_block getInsts] {
    if {![string match clock_gate_feed_* [$inst getName]]} continue
    set sinks [balance_sinks [[balance_output $inst] getNet] 1]
    if {[llength $sinks]} {
      lappend offsets [list [$inst getName] [expr {[balance_mean $sinks] - $target}] [llength $sinks]]
    }
  }
  set offsets [lsort -real -index 1 $offsets]
  foreach entry [concat [lrange $offsets 0 2] [lrange $offsets end-2 end]] {
    lassign $entry name offset count
    puts [format "clock balance: %s %s %+.3f ns with %d registers" $label $name $offset $count]
  }
  puts [format "clock balance: %s target %.3f ns, %d groups from %+.3f to %+.3f ns" $label $target \
    [llength $offsets] [lindex $offsets 0 1] [lindex $offsets end 1]]
}

# Take every feed off its tap first. Each move loads or unloads a chain net and a branch, and
# so shifts the stages after it and the other feeds of both branches. The taps and the feeds are
# therefore balanced again in turns until neither changes, and after the first turn a feed moves
# only when it is twice the tolerance off, because the feeds of a branch otherwise traded places
# in every turn (run top-b2).
set ::balance_tolerance 0.06
set ::balance_added 0
set ::balance_removed 0
set ::balance_tap_names {}
set ::balance_stages [dict create]
foreach inst [$::balance_block getInsts] {
  set name [$inst getName]
  if {[string match clock_tap_* $name]} {
    lappend ::balance_tap_names $name
  }
  if {[regexp {^clock_delay_(.+)_[0-9]+$} $name -> group]} {
    dict lappend ::balance_stages $group $name
  }
}
set target [balance_target]
puts [format "clock balance: banks' mean register arrival %.3f ns" $target]
set moved [balance_feeds $target $::balance_tolerance]
for {set round 1} {$round <= 4} {incr round} {
  set shifted [balance_tap_chains $target]
  set round_moves [balance_feeds $target [expr {$round == 1 ? $::balance_tolerance : 2 * $::balance_tolerance}]]
  incr moved $round_moves
  puts "clock balance: round $round, $shifted taps shifted, $round_moves feeds moved"
  if {!$shifted && !$round_moves} break
}
balance_sweep
puts "clock balance: $moved feed moves, $::balance_added cells added, $::balance_removed removed"
