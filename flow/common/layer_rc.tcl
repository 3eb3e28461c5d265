# Layer parasitics

# Take the platform's layer values, then give each via cut the technology's resistance again.
# The platform's values leave 2 ohms a cut where the technology LEF and sign-off take 20, and long
# nets then read 0.45 ns fast after routing.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}

# Estimate wires from the extraction rules, where the router can. The platform's layer values gave
# a 640 um net half its extracted capacitance.
if {[info exists ::env(ROUTER_ESTIMATE_RULES)]} {
  {*}$::env(ROUTER_ESTIMATE_RULES) $::env(RCX_RULES)
}
