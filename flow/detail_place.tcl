source [file join [file dirname [info script]] common.tcl]

read_stage 7_stitched
read_constraints
set block [ord::get_db_block]

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone" -max_passes 4
detailed_placement
optimize_mirroring
check_placement -verbose

# UTILIZATION
# Standard cells without taps, fill and decap, over the core less the macros
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
puts [format "placed cells %d, cell area %.1f um2, core %.1f um2, macros %.1f um2" \
  $cells $cell_area $core_area $macro_area]
puts [format "utilization %.1f%%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

save_stage 8_placed
write_verilog $results_dir/8_placed.v

# TIMING
# The report is in the functional mode, with scan shift and test held off.
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
file mkdir $results_dir/reports
set report $results_dir/reports/placed_timing.rpt
report_wns
report_tns
report_wns > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded >> $report
report_checks -path_delay max -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
