# SCAN ENABLE IN SHIFT
# Both sign-off modes hold scan_en constant, so no sign-off check times a
# change of it. Here the shift mode is read with scan_en free, and every path
# from the port must meet the shift clock with the port's shift input delay.
set platform_dir $::env(PLATFORM_DIR)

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
unset_case_analysis [get_ports scan_en]

# A larger input delay than the mode's, to show that the check can fail
if {[info exists ::env(INPUT_DELAY_PS)] && $::env(INPUT_DELAY_PS) ne ""} {
  set_input_delay -clock clk -max $::env(INPUT_DELAY_PS) -add_delay [get_ports scan_en]
}

set failed 0
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "scan enable $kind: no timed path from scan_en"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "scan enable %s at %s: worst slack %.1f ps at %s" $kind $::env(CORNER) $slack $endpoint]
  if {$slack < 0} { set failed 1 }
}

if {$failed} {
  puts "scan enable check: fail"
  exit 1
}
puts "scan enable check: pass"
