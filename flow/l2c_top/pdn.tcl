# Power grid of l2c_top

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# The TopMetal2 straps run from the west edge to the east edge over the
# banks and end in the supply pins at both edges.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 40.0 -offset 6.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Banks: their supply pins on TopMetal1 join the straps above them
define_pdn_grid -name bank -macro -cells l2c_bank -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}
