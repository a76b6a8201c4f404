# CLOCK ARRIVALS AT REGISTERS AND MACROS
# Read the routed design at one corner with its extracted parasitics and
# compare the spread and the insertion delay of the clock with the limits.
set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CORNER)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_32x46 fakeram7_256x32} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

proc spread {label values limit_spread limit_latency} {
  if {[llength $values] == 0} {
    puts "$label: no clock pins found"
    return 1
  }
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%s: %d pins, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps (limits %.0f and %.0f ps)" \
    $label [llength $values] $low $high $mean \
    [expr {$high - $low}] $limit_spread $limit_latency]
  expr {$high - $low > $limit_spread || $high > $limit_latency}
}

set registers {}
set macros {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend registers [get_property $pin arrival_max_rise]
}
foreach pin [get_pins -hierarchical */clk] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macros [get_property $pin arrival_max_rise]
  }
}

set failures 0
incr failures [spread "registers at $corner" $registers $::env(REGISTER_SPREAD_PS) $::env(REGISTER_LATENCY_PS)]
incr failures [spread "macros at $corner" $macros $::env(MACRO_SPREAD_PS) $::env(MACRO_LATENCY_PS)]
if {$failures > 0} {
  puts "clock check: fail"
  exit 1
}
puts "clock check: pass"
