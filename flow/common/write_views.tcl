# Timing and abstract views of a hardened level

read_db $::env(DB_IN)

# Write the abstract in a session without libraries.
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
  puts "views: wrote $::env(LEF_OUT)"
  exit
}

# one corner's libraries
foreach lib $::env(LIBS) { read_liberty $lib }
source $::env(LAYER_RC)

# Extract a routed layout and scale its capacitance to the corner, as sign-off does (slow with
# maximum and fast with minimum RC), and estimate an earlier stage from the placement. Where
# SPEF_RAW names an extraction made elsewhere, that one is scaled instead.
if {$::env(STAGE_NUMBER) >= 5} {
  set spef $::env(SPEF_OUT)
  if {[info exists ::env(SPEF_RAW)]} {
    file copy -force $::env(SPEF_RAW) $spef
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CAP_SCALE) PF" text]} {
    error "views: $spef is not in pF, so its capacitance can't be scaled"
  }
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Read the constraints after the parasitics, because the port budgets count from the registers'
# mean clock arrival. Before the tree the clocks stay ideal.
if {$::env(STAGE_NUMBER) >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_IN)
if {$::env(STAGE_NUMBER) >= 4} {
  set_propagated_clock [all_clocks]
}

# The model takes the clock's source latency into every arc, and the top brings its own.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write each clock's mean register latency, which the top balances its own registers against.
if {[info exists ::env(CLOCK_OUT)]} {
  set file [open $::env(CLOCK_OUT) w]
  foreach clock [all_clocks] {
    set latency [mean_clock_arrival [get_name $clock]]
    puts $file "[get_name $clock] [format %.4f $latency]"
    puts "views: [get_name $clock] mean register latency [format %.4f $latency] ns"
  }
  close $file
}
write_timing_model -library_name $::env(LIBRARY) $::env(LIB_OUT)
puts "views: wrote $::env(LIB_OUT)"

# Ports bound by set_max_delay -ignore_clock_latency take their arcs from a model with ideal
# clocks. A propagated model subtracts the clock insertion from the arc, and the chip, which keeps
# the bound, would then lose that insertion.
if {[info exists ::env(BOUND_PORTS)] && [llength $::env(BOUND_PORTS)]} {
  unset_propagated_clock [all_clocks]
  set ideal $::env(LIB_OUT).ideal
  write_timing_model -library_name $::env(LIBRARY) $ideal
  set file [open $ideal]
  set ideal_text [read $file]
  close $file
  file delete $ideal
  set file [open $::env(LIB_OUT)]
  set text [read $file]
  close $file

  # Find a group by its head and balanced braces.
  proc find_group {text head} {
    set start [string first $head $text]
    if {$start < 0} {
      error "views: no group $head in the model"
    }
    set depth 0
    for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
      set char [string index $text $at]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}" && [incr depth -1] == 0} {
        return [list $start $at]
      }
    }
    error "views: group $head has no closing brace"
  }

  # Copy each pin group with the table templates that it names, renamed so that they can't meet
  # the templates of the propagated model.
  foreach port $::env(BOUND_PORTS) {
    lassign [find_group $ideal_text "pin(\"$port\")"] from to
    set group [string range $ideal_text $from $to]
    set templates ""
    foreach template [lsort -unique [regexp -all -inline {template_[0-9]+} $group]] {
      lassign [find_group $ideal_text "lu_table_template($template) \{"] from to
      append templates "  [string map [list $template ideal_$template] [string range $ideal_text $from $to]]\n"
      set group [regsub -all "\\m$template\\M" $group ideal_$template]
    }
    lassign [find_group $text "pin(\"$port\")"] from to
    set text [string replace $text $from $to $group]
    set at [string first "\n  cell (" $text]
    if {$at < 0} {
      error "views: the model has no cell group"
    }
    set text [string replace $text $at $at "\n$templates"]
    puts "views: $port takes its arcs from the model with ideal clocks"
  }
  set file [open $::env(LIB_OUT) w]
  puts -nonewline $file $text
  close $file
}
