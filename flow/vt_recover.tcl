source [file join [file dirname [info script]] common.tcl]

# SLVT cells with setup slack to spare are swapped to their LVT twins, which
# have the same footprint and pins, so no wire changes. The plan step times
# the routed block on extracted parasitics and writes the list of swaps; the
# apply step reads the database afresh, since extraction drops the router's
# patches from the one in memory.
set block_file $::env(VT_INPUT)
set swap_file $results_dir/$::env(VT_OUTPUT)_swaps.txt

define_corners ss ff
foreach file $::env(LIB_FILES_SS) { read_liberty -corner ss $file }
foreach file $::env(LIB_FILES_FF) { read_liberty -corner ff $file }
set ::clock_tree_built 1
read_db $block_file
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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

proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    lappend cells $inst
  }
  return $cells
}

proc slvt_share {} {
  set cells [standard_cells]
  set slvt 0
  foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  return [list [llength $cells] $slvt]
}

if {$::env(VT_STEP) eq "apply"} {
  # APPLY
  set file [open $swap_file]
  set swaps [split [string trim [read $file]] \n]
  close $file
  set db [ord::get_db]
  set count 0
  foreach line $swaps {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "vt recovery: no $name or $master_name" }
    if {![$inst swapMaster $master]} { error "vt recovery: $name can't take $master_name" }
    incr count
  }
  lassign [slvt_share] cells slvt
  puts [format "vt recovery: %d cells swapped, SLVT %d of %d cells (%.1f%%)" $count $slvt $cells [expr {100.0 * $slvt / $cells}]]
  save_stage $::env(VT_OUTPUT)
  write_verilog $results_dir/$::env(VT_OUTPUT).v
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  report_corners "After the swaps"
  exit
}

# PLAN
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners "Before the swaps"
set ss [lindex [sta::scenes] 0]
set floor [expr {min([sta::worst_slack_scene $ss max] * 1e12, $::env(VT_SLACK_FLOOR))}]

# Clock cells stay as the tree was balanced.
set candidates {}
foreach inst [standard_cells] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master]} continue
  set on_clock 0
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { set on_clock 1 }
    set pin [get_pins [$iterm getName]]
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  if {$on_clock} continue
  lappend candidates [list $inst [regsub {_SL$} $master {_L}] [expr {$slack * 1e12}]]
}
set candidates [lsort -real -decreasing -index 2 $candidates]

lassign [slvt_share] cells slvt
set goal [expr {int(floor($cells * $::env(VT_RECOVER_PCT) / 100.0))}]
puts [format "vt recovery: SLVT %d of %d cells, goal %d, %d candidates, slack floor %.1f ps" \
  $slvt $cells $goal [llength $candidates] $floor]

proc swap {inst master_name} {
  replace_cell [$inst getName] [get_lib_cells */$master_name]
}

proc worst_setup {} {
  return [expr {[sta::worst_slack_scene [lindex [sta::scenes] 0] max] * 1e12}]
}

# Batches by slack, most slack first; a batch that breaks the floor is taken
# back and tried again in eighths, and a part that still breaks it is left out.
set swapped {}
foreach threshold $::env(VT_THRESHOLDS) {
  if {$slvt <= $goal} break
  set batch {}
  foreach candidate $candidates {
    lassign $candidate inst twin slack
    if {$slack < $threshold || [dict exists $swapped [$inst getName]]} continue
    if {[llength $batch] >= $slvt - $goal} break
    lappend batch $candidate
  }
  set parts [list $batch]
  set split 0
  while {[llength $parts]} {
    set part [lindex $parts 0]
    set parts [lrange $parts 1 end]
    if {![llength $part]} continue
    set old {}
    foreach candidate $part {
      lassign $candidate inst twin
      lappend old [list $inst [[$inst getMaster] getName]]
      swap $inst $twin
    }
    if {[worst_setup] >= $floor} {
      foreach candidate $part {
        lassign $candidate inst twin
        dict set swapped [$inst getName] $twin
      }
      incr slvt -[llength $part]
      continue
    }
    foreach item $old { swap {*}$item }
    if {[llength $part] > 8 && !$split} {
      set size [expr {([llength $part] + 7) / 8}]
      for {set i 0} {$i < [llength $part]} {incr i $size} {
        lappend parts [lrange $part $i [expr {$i + $size - 1}]]
      }
      set split 1
    }
  }
  puts [format "vt recovery: above %s ps, %d swapped in all, SLVT %d, setup WNS %.1f ps" \
    $threshold [dict size $swapped] $slvt [worst_setup]]
}

set file [open $swap_file w]
dict for {name twin} $swapped { puts $file "$name $twin" }
close $file
report_corners "After the swaps"
if {$slvt > $goal} {
  puts [format "vt recovery: SLVT %d of %d cells stays over the goal of %s%%" $slvt $cells $::env(VT_RECOVER_PCT)]
}
