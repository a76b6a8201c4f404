source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
file mkdir $views

# One corner a session: with two loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the top.
foreach file $::env(LIB_FILES_[string toupper $corner]) { read_liberty $file }
read_db $results_dir/12_final.odb
set block [ord::get_db_block]

# CONSTRAINTS
# The models are written from the mode's constraints without set_driving_cell,
# because write_timing_model would count the clock port's driver into every
# arc. The constraint files source each other from their own folder, so the
# whole folder is copied with those lines left out.
set work $views/work_$mode
file mkdir $work
foreach source [glob [file dirname $::env(MODE_SDC)]/*.sdc] {
  set in [open $source]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set out [open $work/[file tail $source] w]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $out $line }
  }
  close $out
}
set sdc $work/[file tail $::env(MODE_SDC)]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views/${design}_${mode}_$corner.lib
write_sdc $views/${design}_$mode.sdc
# Without input drivers, input paths read faster than at sign-off.
foreach scene [sta::scenes] {
  puts [format "%s %s without input drivers: setup WNS %7.1f ps  hold WNS %6.1f ps" $mode $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

if {$corner ne "ss" || $mode ne "func"} { exit }

# NETLIST
write_verilog -remove_cells $::env(FILL_CELLS) $views/$design.v

# ABSTRACT
# The top may cross the block only on the reserved M7 tracks, so M1 to M7 are
# obstructed over the whole outline, open by one wide-shape spacing around each
# pin on its own layer and by one spacing each side of a reserved track. The
# writer's -bloat_occupied_layers would also cover M8, M9 and the implants and
# close the pins, so the cover is drawn here and only M8 and M9 come from the
# writer's merged shapes, where the top's supply grid meets the block.
write_abstract_lef $work/$design.lef
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set covered {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level} {
    lappend covered [$layer getName]
  }
}

proc subtract {rects box} {
  lassign $box bx0 by0 bx1 by1
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
      lappend pieces $rect
      continue
    }
    if {$bx0 > $x0} { lappend pieces [list $x0 $y0 $bx0 $y1] }
    if {$bx1 < $x1} { lappend pieces [list $bx1 $y0 $x1 $y1] }
    set left [expr {max($x0, $bx0)}]
    set right [expr {min($x1, $bx1)}]
    if {$by0 > $y0} { lappend pieces [list $left $y0 $right $by0] }
    if {$by1 < $y1} { lappend pieces [list $left $by1 $right $y1] }
  }
  return $pieces
}

# Pin openings
set openings [dict create]
set pin_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] ni $covered} continue
      set space [$layer getSpacing [$die dx] [$die dy]]
      dict lappend openings [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
        [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
      incr pin_shapes
    }
  }
}

# Reserved M7 tracks
set layer [$tech findLayer M7]
set space [$layer getSpacing]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} continue
  dict lappend openings M7 [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
    [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
}
if {![dict exists $openings M7]} {
  error "no obstructions on M7 to keep open in the abstract"
}
set reserved [llength [dict get $openings M7]]

# Cover
set cover {}
set count 0
foreach name $covered {
  set rects [list $outline]
  if {[dict exists $openings $name]} {
    foreach box [dict get $openings $name] { set rects [subtract $rects $box] }
  }
  # Beside a wide obstruction the spacing table asks for 0.072 um, more than
  # the cut-back leaves, so the top's router would keep off the reserved
  # tracks. The M7 obstructions are therefore spaced as minimum-width wires.
  if {$name eq "M7"} {
    lappend cover [format "    LAYER M7 DESIGNRULEWIDTH %.3f ;" $m7_min_width]
  } else {
    lappend cover "    LAYER $name ;"
  }
  foreach rect $rects {
    lappend cover [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect { expr {double($value) / $dbu} }]]
  }
  incr count [llength $rects]
}

# The writer's obstructions give way to the cover, and only its routing layers
# above M7 are kept.
set in [open $work/$design.lef]
set out [open $views/$design.lef w]
set section ""
set keep 1
set written 0
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    puts $out $line
    puts $out [join $cover "\n"]
    set section obs
    set written 1
    continue
  }
  if {$section eq "obs"} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
      set keep [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && $name ni $covered}]
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set section ""
      set keep 1
    }
    if {!$keep} continue
  }
  puts $out $line
}
close $in
close $out
if {!$written || $section ne ""} {
  error "no obstruction section in the abstract $work/$design.lef"
}
puts "abstract: [lindex $covered 0] to [lindex $covered end] obstructed over the outline in $count rectangles, open at $pin_shapes pin shapes and $reserved reserved M7 tracks"
