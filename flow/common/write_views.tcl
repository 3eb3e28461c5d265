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
write_timing_model -library_name $::env(LIBRARY) $::env(LIB_OUT)
puts "views: wrote $::env(LIB_OUT)"
