set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)

# One corner a session, kit and model alike
foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(HARNESS_ODB)
# The model's setup and hold values carry the block's derates, but its
# clock-to-output arcs do not: the top's derates of environment.sdc apply to
# them as to any cell.
read_sdc $::env(HARNESS_SDC)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# The clock stays ideal, since the top has no tree. It then reaches the
# model's clock pin with no slew, as the block's port has when it is timed
# alone, and the timer sets the model's clock tree path against the wrapper's
# registers.
foreach scene [sta::scenes] {
  puts [format "wrapper %s %s: setup WNS %7.1f ps  hold WNS %6.1f ps" $mode $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

# MODEL FIGURES
# The constraint and the arc delay as the model gives them at the wrapper's
# slews and loads, read from the path report.
proc report_text {args} {
  with_output_to_variable text [list report_checks {*}$args -format full -fields {cap slew} -digits 3]
  return $text
}

# The constraint of the one path to the pin, or "-" when there is none.
proc constraint {pin edge side} {
  set text [report_text -${edge}_to $pin -path_delay $side]
  if {[string match "*No paths found*" $text]} { return - }
  set label [dict get {max setup min hold} $side]
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $label time\\s*$" $text -> value]} {
    error "no library $label time in the report to $pin ($edge)"
  }
  # The report adds the hold time to the required time and takes the setup time off it.
  return [expr {$side eq "max" ? -$value : $value}]
}

# The model's clock-to-output delay at the pin, or "-" when no path has it.
proc output_delay {pin edge side} {
  set text [report_text -${edge}_through $pin -path_delay $side]
  if {[string match "*No paths found*" $text]} { return - }
  set name [get_full_name $pin]
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words end-1] eq $name && [llength $words] == 7} {
      return [lindex $words 2]
    }
  }
  error "no line for $name in the report through it ($edge)"
}

set out [open $::env(OUT_FILE) w]
puts $out "pin\tcheck\tedge\tvalue\tslew\tload"
foreach pin [get_pins u_sloc/*] {
  set name [get_property [get_property $pin liberty_port] name]
  if {$name eq "clk"} continue
  if {[get_property $pin direction] eq "input"} {
    foreach edge {rise fall} {
      foreach {check side} {setup max hold min} {
        set slew [get_property $pin slew_${side}_$edge]
        puts $out [format "%s\t%s\t%s\t%s\t%.3f\t-" $name $check $edge [constraint $pin $edge $side] $slew]
      }
    }
  } else {
    # The load that the model sees, less the block's own share of it
    set net [get_property $pin net]
    set load [expr {[get_property $net capacitance] - [get_property [get_property $pin liberty_port] capacitance]}]
    foreach edge {rise fall} {
      foreach {check side} {out_max max out_min min} {
        puts $out [format "%s\t%s\t%s\t%s\t-\t%.4f" $name $check $edge [output_delay $pin $edge $side] $load]
      }
    }
  }
}
close $out
puts "model figures: [llength [get_pins u_sloc/*]] pins to $::env(OUT_FILE)"
