# Setup slack at SS of each memory's clock gate enable and of the memory's
# ce_in, with the clock arrival at both, on a placed database (ideal clock
# with the layout constraints' latencies) or one with its tree (propagated).
# Environment: PLATFORM_DIR, SDC_FILE, ODB, OUT.
source [file join [file dirname [info script]] .. flow common.tcl]

read_slow_liberty
read_db $::env(ODB)
if {[llength [get_cells -quiet clkbuf_*]] > 0} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set clock "ideal clock"
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
  set clock "propagated clock"
}

proc worst_slack {pin} {
  set path [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {[llength $path] == 0} { return "" }
  return [format %.1f [get_property [lindex $path 0] slack]]
}

proc arrival {pin} {
  if {![info exists ::clock_tree_built]} { return "" }
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} { return "" }
  return [format %.1f $value]
}

# MEMORIES
set out [open $::env(OUT) w]
puts $out "# [file tail $::env(ODB)], $clock, SS; ps"
puts $out [join {memory gate_enable_slack ce_in_slack gate_clock_arrival memory_clock_arrival} "\t"]
set count 0
foreach macro [lsort [lmap cell [get_cells -hierarchical *.u_macro] { get_full_name $cell }]] {
  set memory [string range $macro 0 end-[string length ".u_macro"]]
  set gate $memory.u_gate.u_icg
  if {[get_cells -quiet $gate] eq ""} { error "no clock gate beside the macro $macro" }
  puts $out [join [list $memory [worst_slack [get_pins $gate/ENA]] [worst_slack [get_pins $memory.u_macro/ce_in]] \
    [arrival [get_pins $gate/CLK]] [arrival [get_pins $memory.u_macro/clk]]] "\t"]
  incr count
}
close $out
if {$count != 21} { error "found $count memory clock gates, not 21" }
puts "gate enables: $count memories written to $::env(OUT)"
