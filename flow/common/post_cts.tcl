# Port budgets after the clock tree

# Read the constraints again now that the tree is built, so that the port delays count from the
# registers' mean clock arrival, then repair against them.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# Drop the early clock of the banks' pins that placement used, since the tree now clocks them.
# Left in place, it has hold repair see every bank launch about 4 ns early.
set bank_clock_pins [get_pins -quiet u_bank*/clk_core]
if {[llength $bank_clock_pins]} {
  unset_clock_latency $bank_clock_pins
  set_propagated_clock $bank_clock_pins
}
# level's own changes to the tree
if {[info exists ::env(CLOCK_GATE_TCL)]} {
  source $::env(CLOCK_GATE_TCL)
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
