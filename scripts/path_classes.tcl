# Failing setup ends of a netlist or a placed database, one line each, for
# path_classes.py to group.
# Environment: PLATFORM_DIR, SDC_FILE, OUT, SLACK_MAX_PS (ends under it; 0),
# and NETLIST (a synthesized
# netlist, timed without wires) or ODB (a placed database, timed on the
# placement's wire estimate with an ideal clock).
source [file join [file dirname [info script]] .. flow common.tcl]

if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  read_slow_liberty
  read_db $::env(ODB)
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set source placed
  # After the clock tree, time with the tree's own delays.
  if {[llength [get_cells -quiet clkbuf_*]] > 0} {
    set_propagated_clock [all_clocks]
    set source "placed, propagated clock"
  }
} else {
  read_libraries
  read_verilog $::env(NETLIST)
  link_design sloc
  read_sdc $::env(SDC_FILE)
  set source synthesized
}

# Every end under the slack limit, worst path to each.
set slack_max 0.0
if {[info exists ::env(SLACK_MAX_PS)] && $::env(SLACK_MAX_PS) ne ""} { set slack_max $::env(SLACK_MAX_PS) }
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
set out [open $::env(OUT) w]
puts $out "# $source [llength $ends] ends under $slack_max ps; slack_ps start end stages"
foreach path_end $ends {
  set slack [expr {[get_property $path_end slack]}]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  # A stage is a cell on the path: count the points on a cell's output pin.
  set stages 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] eq "output"} { incr stages }
  }
  puts $out [format "%.1f %s %s %d" $slack $start $end $stages]
}
close $out
puts "path classes: [llength $ends] ends under $slack_max ps written to $::env(OUT)"
set worst [sta::worst_slack_cmd max]
puts [format "wns %.1f" $worst]
puts [format "tns %.1f" [sta::total_negative_slack_cmd max]]
