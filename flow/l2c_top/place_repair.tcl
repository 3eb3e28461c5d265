# Setup repair at placement

# Repair setup once before the tree, on placement wires. The top's paths cross the band
# and the spine, and the buffers that timing-driven placement keeps form long chains on
# them, which repair_design, bounding only slew and load, leaves as they are.
estimate_parasitics -placement
repair_timing_helper -setup

# Take out the delay cells that the repair adds for hold against ideal clocks. Hold is
# repaired after the tree, and before it these cells sat on the worst setup paths, up to
# 2.2 ns on one. Synthesis uses no delay cells, so every one of them is the repair's.
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    lappend hold_cells [$inst getName]
  }
}
if {[llength $hold_cells]} {
  remove_buffers {*}$hold_cells
}
puts "place repair: removed [llength $hold_cells] hold cells"
