# Parasitics of a routed level

# Extract with the kit's rules and the technology's cut resistances, as sign-off does. The router's
# own extraction read about 5% more capacitance on the bank, which the views then carried.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_IN)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
puts "handoff: wrote $::env(SPEF_OUT)"
