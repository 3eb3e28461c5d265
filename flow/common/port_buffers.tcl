# Input port buffers

# Give every input port a buffer of its own and keep the net between them. The timing-driven
# placement and the repairs rebuffer the port nets that lie on late paths (rst_core_n among them),
# and sign-off wants a buffer between each switching port and the logic.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set block [ord::get_db_block]
set added 0
set kept 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND} || $name in $clock_ports} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  if {![llength $loads]} continue

  # add a buffer where the port meets logic
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] > 1 || ![string match sg13g2_buf* [[$first getMaster] getName]]} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_net
    incr added
    puts "ports: buffer on $name"
  }

  # keep the net, so that no later step moves logic onto it
  [$port getNet] setDoNotTouch 1
  incr kept
}
puts "ports: $added input buffers added, $kept port nets kept"
