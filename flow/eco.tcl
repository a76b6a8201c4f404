source [file join [file dirname [info script]] common.tcl]

define_corners ss ff
foreach file $::env(LIB_FILES_SS) { read_liberty -corner ss $file }
foreach file $::env(LIB_FILES_FF) { read_liberty -corner ff $file }
set ::clock_tree_built 1
read_db $::env(ECO_INPUT)
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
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

# PARASITICS
# Sign-off's SPEF when given, so that the round repairs what sign-off saw.
if {$::env(ECO_SPEF_SS) ne ""} {
  read_spef -corner ss $::env(ECO_SPEF_SS)
  read_spef -corner ff $::env(ECO_SPEF_FF)
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}
report_corners "Before the repair"

# EDITS
if {$::env(ECO_FILL)} { remove_fillers }
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

global_route -start_incremental
set cells_before [llength [$block getInsts]]
if {[info exists ::env(HOLD_FINISH_PS)] && $::env(HOLD_FINISH_PS) ne ""} {
  # A finishing round puts one buffer at each end still under the margin, since
  # the hold repair would also pad every end that meets it narrowly.
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::env(HOLD_FINISH_PS)] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set count 0
  foreach end [lsort -unique $ends] {
    set iterm [sta::sta_to_db_pin [get_pins $end]]
    set location [[$iterm getInst] getLocation]
    insert_buffer -buffer_cell $::env(HOLD_FINISH_BUFFER) -load_pins [get_pins $end] \
      -location [lmap value $location { to_microns $value }] \
      -buffer_name hold_finish -net_name hold_finish_net
    incr count
  }
  puts "hold finish: $count ends under $::env(HOLD_FINISH_PS) ps buffered"
} else {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  repair_design
}
puts "cells added by the repair: [expr {[llength [$block getInsts]] - $cells_before}]"

# Only new and resized cells may move: the rest are locked while the rows are
# legalized and released afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  lassign [dict get $placed $name] master location status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose pins changed or whose cells moved lose their wires and are routed
# again; the rest keep theirs.
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set now [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne $now}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [$inst getName]
    if {![dict exists $placed $cell]} { set changed 1; break }
    lassign [dict get $placed $cell] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} { set changed 1; break }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "nets routed again: $touched"
global_route -end_incremental

# ROUTE AND FILL
file delete -force $reports/$::env(ECO_OUTPUT)_drc.rpt
detailed_route -output_drc $reports/$::env(ECO_OUTPUT)_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1
set violations 0
if {[file exists $reports/$::env(ECO_OUTPUT)_drc.rpt]} {
  set report [open $reports/$::env(ECO_OUTPUT)_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "detailed route: $violations violations"

if {$::env(ECO_FILL)} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement -verbose

# The database is written before extraction, which in OpenROAD drops the
# router's patches.
save_stage $::env(ECO_OUTPUT)
write_verilog $results_dir/$::env(ECO_OUTPUT).v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners "After the repair"
puts "repair run time: [expr {[clock seconds] - $start}] s"
if {$violations > 0} {
  error "repair route left $violations violations"
}
