set corner $::env(CORNER)
set mode $::env(MODE)

foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(BLOCK_ODB)
read_sdc $::env(HARNESS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# PORTS
# Delays of zero from the clock port, as the model's arcs count them, and the
# wrapper's own slews and loads at each port.
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set conditions [open $::env(MODEL_FILE)]
gets $conditions
while {[gets $conditions line] >= 0} {
  lassign [split $line "\t"] name check edge value slew load
  set port [get_ports $name]
  switch $check {
    setup { set_input_transition -$edge -max $slew $port }
    hold { set_input_transition -$edge -min $slew $port }
    out_max { set_load $load $port }
  }
}
close $conditions

# BLOCK FIGURES
# Setup and hold at an input are the period less the slack and the negative
# slack; at an output the arrival is the clock-to-output delay.
set period [get_property [get_clocks clk] period]
set out [open $::env(OUT_FILE) w]
puts $out "pin\tcheck\tedge\tvalue\tslew\tload"
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set late [find_timing_paths -${edge}_from $port -path_delay max]
    set early [find_timing_paths -${edge}_from $port -path_delay min]
    set setup [expr {[llength $late] ? $period - [get_property [lindex $late 0] slack] : "-"}]
    set hold [expr {[llength $early] ? -[get_property [lindex $early 0] slack] : "-"}]
    puts $out "$name\tsetup\t$edge\t$setup\t-\t-"
    puts $out "$name\thold\t$edge\t$hold\t-\t-"
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {check side} {out_max max out_min min} {
      set path [find_timing_paths -${edge}_to $port -path_delay $side]
      set arrival [expr {[llength $path] ? [get_property [lindex $path 0] arrival] : "-"}]
      puts $out "$name\t$check\t$edge\t$arrival\t-\t-"
    }
  }
}
close $out
puts "block figures: [llength [all_inputs -no_clocks]] inputs and [llength [all_outputs]] outputs to $::env(OUT_FILE)"
