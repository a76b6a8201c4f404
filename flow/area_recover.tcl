source [file join [file dirname [info script]] common.tcl]

# Cells with setup slack to spare take the next smaller drive of the same
# gate and Vt. The plan step times the routed block on extracted parasitics
# and writes the swaps; the apply step reads the database afresh, since
# extraction drops the router's patches, and routes again the nets whose pins
# moved.
set block_file $::env(AREA_INPUT)
set swap_file $results_dir/$::env(AREA_OUTPUT)_area_swaps.txt

define_corners ss ff
foreach file $::env(LIB_FILES_SS) { read_liberty -corner ss $file }
foreach file $::env(LIB_FILES_FF) { read_liberty -corner ff $file }
set ::clock_tree_built 1
read_db $block_file
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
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

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / 1e6}]
}

if {$::env(AREA_STEP) eq "apply"} {
  # APPLY
  set file [open $swap_file]
  set swaps [split [string trim [read $file]] \n]
  close $file
  global_route -start_incremental
  set nets {}
  set count 0
  foreach line $swaps {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "area recovery: no $name or $master_name" }
    if {![$inst swapMaster $master]} { error "area recovery: $name can't take $master_name" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
    incr count
  }
  set touched 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "area recovery: $count cells swapped, $touched nets routed again, cell area [format %.1f [cell_area]] um2"
  global_route -end_incremental

  set reports $::env(REPORTS_DIR)
  file delete -force $reports/$::env(AREA_OUTPUT)_area_drc.rpt
  detailed_route -output_drc $reports/$::env(AREA_OUTPUT)_area_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1
  set violations 0
  if {[file exists $reports/$::env(AREA_OUTPUT)_area_drc.rpt]} {
    set report [open $reports/$::env(AREA_OUTPUT)_area_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  puts "detailed route: $violations violations"
  check_placement -verbose
  save_stage $::env(AREA_OUTPUT)
  write_verilog $results_dir/$::env(AREA_OUTPUT).v
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  report_corners "After the swaps"
  puts "area recovery run time: [expr {[clock seconds] - $start}] s"
  if {$violations > 0} {
    error "area recovery route left $violations violations"
  }
  exit
}

# PLAN
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners "Before the swaps"
set ss [lindex [sta::scenes] 0]
set setup_floor [expr {min([sta::worst_slack_scene $ss max] * 1e12, $::env(AREA_SLACK_FLOOR))}]
set hold_floor $::env(AREA_HOLD_FLOOR)
foreach scene [sta::scenes] {
  set hold_floor [expr {min($hold_floor, [sta::worst_slack_scene $scene min] * 1e12)}]
}
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]

# Smaller drives of each gate: the same name up to the drive, the same Vt and
# the same pins, none of them on the dont-use list.
proc allowed {name} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}
proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
}
set smaller {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.+x)([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> gate drive suffix vt]} continue
    if {![allowed $name]} continue
    dict lappend family "$gate|$suffix|$vt" [list $drive $master]
  }
}
dict for {key members} $family {
  set members [lsort -integer -index 0 $members]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set big [lindex $members $i 1]
    set small [lindex $members [expr {$i - 1}] 1]
    if {[pin_names $big] eq [pin_names $small] && [$small getWidth] < [$big getWidth]} {
      dict set smaller [$big getName] $small
    }
  }
}

# Clock cells stay as the tree was balanced, and spares and dont-touch cells
# as they are.
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $smaller $master]} continue
  if {[$inst isDoNotTouch] || [string match spare* [$inst getName]]} continue
  set on_clock 0
  set slack 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { set on_clock 1 }
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins [$iterm getName]]
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  if {$on_clock} continue
  set small [dict get $smaller $master]
  set saved [expr {([[$inst getMaster] getWidth] - [$small getWidth]) * [$small getHeight] / 1e6}]
  lappend candidates [list $inst [$small getName] [expr {$slack * 1e12}] $saved]
}
set candidates [lsort -real -decreasing -index 2 $candidates]

set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macros [expr {$macros + double([$box dx]) * [$box dy]}]
  }
}
set free [expr {(double([$core dx]) * [$core dy] - $macros) / 1e6}]
set area [cell_area]
set goal [expr {$free * $::env(AREA_RECOVER_PCT) / 100.0}]
puts [format "area recovery: cell area %.1f um2 (%.2f%%), goal %.1f um2 (%s%%), %d candidates, floors setup %.1f ps hold %.1f ps" \
  $area [expr {100.0 * $area / $free}] $goal $::env(AREA_RECOVER_PCT) [llength $candidates] $setup_floor $hold_floor]

proc swap {inst master_name} {
  replace_cell [$inst getName] [get_lib_cells */$master_name]
}

proc timing_kept {} {
  global setup_floor hold_floor slews caps refused
  if {[sta::worst_slack_scene [lindex [sta::scenes] 0] max] * 1e12 < $setup_floor} { dict incr refused setup; return 0 }
  foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene min] * 1e12 < $hold_floor} { dict incr refused hold; return 0 }
  }
  if {[sta::max_slew_violation_count] > $slews} { dict incr refused slew; return 0 }
  if {[sta::max_capacitance_violation_count] > $caps} { dict incr refused capacitance; return 0 }
  return 1
}
set refused {}

# Batches by slack, most slack first; a part that breaks a floor is taken
# back and tried again in eighths, down to single cells.
set swapped {}
foreach threshold $::env(AREA_THRESHOLDS) {
  if {$area <= $goal} break
  set batch {}
  set batch_saved 0
  foreach candidate $candidates {
    lassign $candidate inst small slack saved
    if {$slack < $threshold || [dict exists $swapped [$inst getName]]} continue
    if {$area - $batch_saved <= $goal} break
    lappend batch $candidate
    set batch_saved [expr {$batch_saved + $saved}]
  }
  set parts [list $batch]
  while {[llength $parts]} {
    set part [lindex $parts 0]
    set parts [lrange $parts 1 end]
    if {![llength $part]} continue
    set old {}
    foreach candidate $part {
      lassign $candidate inst small
      lappend old [list $inst [[$inst getMaster] getName]]
      swap $inst $small
    }
    if {[timing_kept]} {
      foreach candidate $part {
        lassign $candidate inst small slack saved
        dict set swapped [$inst getName] $small
        set area [expr {$area - $saved}]
      }
      continue
    }
    foreach item $old { swap {*}$item }
    if {[llength $part] > 1} {
      set size [expr {([llength $part] + 7) / 8}]
      for {set i 0} {$i < [llength $part]} {incr i $size} {
        lappend parts [lrange $part $i [expr {$i + $size - 1}]]
      }
    }
  }
  puts [format "area recovery: above %s ps, %d swapped in all, cell area %.1f um2 (%.2f%%), setup WNS %.1f ps, parts refused: %s" \
    $threshold [dict size $swapped] $area [expr {100.0 * $area / $free}] \
    [expr {[sta::worst_slack_scene $ss max] * 1e12}] $refused]
}

set file [open $swap_file w]
dict for {name small} $swapped { puts $file "$name $small" }
close $file
report_corners "After the swaps"
if {$area > $goal} {
  puts [format "area recovery: cell area %.1f um2 stays over the goal of %.1f um2" $area $goal]
}
