source [file join [file dirname [info script]] common.tcl]

define_corners ss ff
foreach file $::env(LIB_FILES_SS) { read_liberty -corner ss $file }
foreach file $::env(LIB_FILES_FF) { read_liberty -corner ff $file }
set ::clock_tree_built 1

set step $::env(ROUTE_STEP)
read_db $results_dir/[dict get {global 9_cts detailed 10_grt} $step].odb
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set start [clock seconds]

proc report_corners {title} {
  puts "\n$title"
  foreach scene [sta::scenes] {
    puts [format "  %s  setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %6.1f ps  TNS %8.1f ps" [$scene name] \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# The shared settings hold signals to M2 to M7. M8 and M9 carry the power mesh,
# and the reserved M7 tracks are covered by obstructions from the floorplan.

# Overflow of a global route, in tracks and gcells, from its congestion report,
# which is written only when some is left.
proc overflow {report} {
  set tracks 0
  set gcells 0
  if {[file exists $report]} {
    set file [open $report]
    foreach {match count} [regexp -all -inline {congestion:(\d+)} [read $file]] {
      incr tracks $count
      incr gcells
    }
    close $file
  }
  return [list $tracks $gcells]
}

if {$step eq "global"} {
  # GLOBAL ROUTE
  # A congested route is kept so that it can be reported and looked at, and
  # the stage then stops on the overflow count.
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  file delete -force $reports/10_grt_congestion.rpt $reports/10_grt_congestion_repair.rpt
  global_route -allow_congestion -congestion_iterations 100 \
    -critical_nets_percentage $::env(GRT_CRITICAL_NETS) \
    -congestion_report_file $reports/10_grt_congestion.rpt -verbose
  lassign [overflow $reports/10_grt_congestion.rpt] tracks gcells
  puts "global route at $::env(ROUTING_LAYER_ADJUSTMENTS): overflow of $tracks tracks on $gcells gcells"

  estimate_parasitics -global_routing
  report_corners "After global route"

  # Repair with global route parasitics, then reroute what moved.
  if {$tracks <= $::env(MAX_OVERFLOW) && $::env(GRT_REPAIR)} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
    repair_design
    detailed_placement
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $reports/10_grt_congestion_repair.rpt
    lassign [overflow $reports/10_grt_congestion_repair.rpt] repair_tracks repair_gcells
    puts "global route after repair: overflow of $repair_tracks tracks on $repair_gcells gcells"
    set tracks [expr {max($tracks, $repair_tracks)}]
    estimate_parasitics -global_routing
    report_corners "After repair at global route"
  }

  # Antenna repair on the global routes, with margin for the detailed route.
  repair_antennas -ratio_margin 20
  check_placement -verbose

  report_design_area
  puts "global route run time: [expr {[clock seconds] - $start}] s"
  save_stage 10_grt
  write_sdc $results_dir/10_grt.sdc
  if {$tracks > $::env(MAX_OVERFLOW)} {
    error "global route overflow of $tracks tracks, more than $::env(MAX_OVERFLOW)"
  }
  exit
}

# DETAILED ROUTE
file delete -force $reports/11_route_drc.rpt
detailed_route -output_drc $reports/11_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1

set violations 0
if {[file exists $reports/11_route_drc.rpt]} {
  set report [open $reports/11_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "detailed route: $violations violations"

check_antennas -report_file $reports/11_route_antennas.rpt

# RESERVED M7 TRACKS
# No wire or via of any net may touch the obstructions that keep the reserved
# tracks free.
set m7 [[ord::get_db_tech] findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set reserved [lsort -integer -index 0 $reserved]
set left_edges [lmap box $reserved { lindex $box 0 }]

# A shape can only meet the last obstruction that starts left of its right edge.
set intruders 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      if {[$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7} continue
    } elseif {[$shape getTechLayer] ne $m7} {
      continue
    }
    set index [lsearch -integer -sorted -bisect $left_edges [expr {[$shape xMax] - 1}]]
    if {$index < 0} continue
    lassign [lindex $reserved $index] x0 y0 x1 y1
    if {[$shape xMin] < $x1 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
      incr intruders
      puts "reserved track used by [$net getName] at [$shape xMin] [$shape yMin]"
    }
  }
}
puts "reserved M7 tracks: [llength $reserved] obstructions, $intruders shapes on them"

# The database is written before extraction, which in OpenROAD drops the
# router's patches.
save_stage 11_route
write_sdc $results_dir/11_route.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners "After detailed route, extracted"
report_design_area
puts "detailed route run time: [expr {[clock seconds] - $start}] s"
if {[llength $reserved] == 0 || $intruders > 0} {
  error "reserved M7 tracks: [llength $reserved] obstructions, $intruders shapes on them"
}
