# Placed netlist of a level

read_db $::env(DB_IN)

# leave out the masters without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "placed netlist: wrote $::env(NETLIST_OUT) from $::env(DB_IN)"
