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

# STARTING POINT
# Every cell, its place and every net's pins, so that the stage can show
# that it only rewired.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# REWIRING
# The map names each spare cell and what its pins join. A spare's pins leave
# its group's tie net, and nets of existing cells are cut where a gate goes in.
set used {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_pin {inst_name pin_name} {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin_name"
  }
  return $iterm
}

# Net on a pin of an existing cell
proc net_at {inst_name pin_name} {
  set net [[find_pin $inst_name $pin_name] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin_name is not connected"
  }
  return $net
}

# A net of the same value as the given one, through buffers and pairs of
# inverters, whose driver lies nearest to a cell. A port net feeds the
# block's own fanout tree, so a load is better hung on a leaf near it.
proc nearest_copy {net inst_name} {
  lassign [[find_inst $inst_name] getLocation] x y
  set best $net
  set best_distance inf
  set queue [list $net 0]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current inverted]
    if {[$current getName] in $seen} {
      continue
    }
    lappend seen [$current getName]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lassign [$inst getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {!$inverted && $distance < $best_distance} {
          set best $current
          set best_distance $distance
        }
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend queue $out [expr {[string match INV* $master] ? !$inverted : $inverted}]
      }
    }
  }
  return $best
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  return [odb::dbNet_create $block $name]
}

# Joins a pin of a spare cell to a net
proc hook {inst_name pin_name net} {
  global used
  if {![string match spare* $inst_name]} {
    error "eco: $inst_name is not a spare cell"
  }
  set inst [find_inst $inst_name]
  set iterm [find_pin $inst_name $pin_name]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
  }
  # Port nets are kept from the repairs, not from a new load.
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $keep
  if {$inst_name ni $used} {
    lappend used $inst_name
  }
}

# Moves a pin of an existing cell off its net onto a new one, and returns the
# net that it left
proc cut_load {inst_name pin_name name} {
  set iterm [find_pin $inst_name $pin_name]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [new_net $name]
  return $old
}

# Moves a driver onto a new net, which it returns, so that a new gate can
# drive the old net and its loads
proc cut_driver {inst_name pin_name name} {
  set iterm [find_pin $inst_name $pin_name]
  if {![$iterm isOutputSignal]} {
    error "eco: $inst_name/$pin_name is no output"
  }
  set net [new_net $name]
  $iterm disconnect
  $iterm connect $net
  return $net
}

# EDIT
# The first step applies the map; each later one puts the nearest unused
# spare buffer in front of every end that the step before left under the hold
# margin, so no cell moves or is added.
proc free_buffers {} {
  global used
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare* $name] && $name ni $used && [regexp {_(buf[0-9]*|delay)$} $name] \
          && [[$inst findITerm Y] getNet] eq "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_buffer_at {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance inf
  foreach inst [free_buffers] {
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no spare buffer left"
  }
  return $best
}

global_route -start_incremental
if {$::env(ECO_STEP) eq "map"} {
  source $::env(ECO_MAP)
} else {
  set list [open $::env(ECO_HOLD_ENDS)]
  set ends [split [string trim [read $list]] "\n"]
  close $list
  foreach end $ends {
    set iterm [find_pin {*}[split $end "\t"]]
    set buffer [spare_buffer_at $iterm]
    set name [$buffer getName]
    set net [$iterm getNet]
    hook $name A $net
    $iterm disconnect
    $iterm connect [new_net ${name}_hold]
    [$buffer findITerm Y] connect [$iterm getNet]
    puts "hold: [join [split $end "\t"] /] behind $name"
  }
}

set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  set now [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $now} {
    lappend touched $net
  }
}
puts "spare cells used: [llength $used]"
foreach name [lsort $used] {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  set joined {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      lappend joined "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
  }
  puts [format "  %-24s %-20s %8.3f %8.3f  %s" $name [[$inst getMaster] getName] [to_microns $x] [to_microns $y] [join $joined " "]]
}

# ROUTE
# Only the nets whose pins changed lose their wires.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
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
puts "detailed route: [llength $touched] nets routed again, $violations violations"

# CHECKS
# Every cell where it was, of the same kind.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: $name is new, moved or resized"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  incr changed
}
puts "cells added, moved or resized: $changed"

# The database is written before extraction, which in OpenROAD drops the
# router's patches.
save_stage $::env(ECO_OUTPUT)
write_verilog $results_dir/$::env(ECO_OUTPUT).v

# TIMING
# Ends under the hold margin go to the next step.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners "After the ECO route"
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $::env(ECO_HOLD_MARGIN)] {
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  lappend ends "[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
}
set ends [lsort -unique $ends]
set list [open $results_dir/$::env(ECO_OUTPUT)_hold_ends.txt w]
puts -nonewline $list [join $ends "\n"]
close $list
puts "hold: [llength $ends] ends under $::env(ECO_HOLD_MARGIN) ps"
puts "eco run time: [expr {[clock seconds] - $start}] s"
if {$changed > 0 || $violations > 0} {
  error "eco: $changed cells changed, $violations route violations"
}
