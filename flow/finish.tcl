source [file join [file dirname [info script]] common.tcl]

define_corners ss ff
foreach file $::env(LIB_FILES_SS) { read_liberty -corner ss $file }
foreach file $::env(LIB_FILES_FF) { read_liberty -corner ff $file }
set ::clock_tree_built 1
read_db $results_dir/11_repair.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set start [clock seconds]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every site of every row must be covered: check_placement has ruled out
# overlaps, so the sites of the rows and of the cells in them must match.
set row_sites 0
foreach row [$block getRows] { incr row_sites [$row getSiteCount] }
set site [[lindex [$block getRows] 0] getSite]
set site_area [expr {[$site getWidth] * [$site getHeight]}]
set cell_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_sites [expr {[$master getWidth] * [$master getHeight] / $site_area}]
  }
}
set empty [expr {$row_sites - $cell_sites}]
puts "empty sites: $empty of $row_sites"

# FINAL CHECKS
detailed_route -check_only -output_drc $reports/12_final_drc.rpt
set violations 0
if {[file exists $reports/12_final_drc.rpt]} {
  set report [open $reports/12_final_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "router check: $violations violations"
check_antennas -report_file $reports/12_final_antennas.rpt

# UTILIZATION AND VT MIX
# Fill, decap and tap cells are of other LEF classes and are left out.
set cell_area 0.0
set macro_area 0.0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_(L|R|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  {*}[lmap flavour {L R SL} { expr {100.0 * [dict get $flavours $flavour] / $cells} }]]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
puts [format "utilization %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]

# The database is written before extraction, which in OpenROAD drops the
# router's patches.
save_stage 12_final
write_verilog $results_dir/12_final.v
write_sdc $results_dir/12_final.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach scene [sta::scenes] {
  puts [format "%s  setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %6.1f ps  TNS %8.1f ps" [$scene name] \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "finish run time: [expr {[clock seconds] - $start}] s"
if {$empty > 0 || $violations > 0} {
  error "final checks: $empty empty sites, $violations router violations"
}
