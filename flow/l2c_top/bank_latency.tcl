# Bank clock latency

# Take the banks' internal clock latency from their slow timing view, or the estimate where the
# view gives none. Search from the arc's name, because a lazy match in a Tcl regexp that starts
# with a greedy atom turns greedy and finds the last table of the file.
set ::bank_latency ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {![string match "*l2c_bank*" [file tail $lib]]} {
    continue
  }
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set start [string first "max_clock_tree_path" $text]
  if {$start >= 0 && [regexp {values\s*\(\s*"([0-9.]+)} [string range $text $start end] -> value]} {
    set ::bank_latency $value
  }
}
if {$::bank_latency eq ""} {
  set ::bank_latency $::env(BANK_CLOCK_LATENCY)
  puts "bank latency: the bank's view gives no clock tree path, taking $::bank_latency ns"
} else {
  puts "bank latency: $::bank_latency ns from the bank's timing view"
}
