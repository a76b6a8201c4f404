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
# The top routes its sample buses on the reserved M7 tracks, so the abstract's
# obstructions on that layer are cut back from them by one spacing each side.
write_abstract_lef -bloat_factor $::env(ABSTRACT_BLOAT) $work/$design.lef
set layer [[ord::get_db_tech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {double([$layer getSpacing]) / $dbu}]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} continue
  lappend reserved [list [expr {double([$box xMin]) / $dbu - $spacing}] [expr {double([$box yMin]) / $dbu - $spacing}] \
    [expr {double([$box xMax]) / $dbu + $spacing}] [expr {double([$box yMax]) / $dbu + $spacing}]]
}
if {[llength $reserved] == 0} {
  error "no obstructions on M7 to keep open in the abstract"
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

set in [open $work/$design.lef]
set out [open $views/$design.lef w]
set section ""
set current ""
set cut 0
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
  if {[regexp {^\s*PIN\s} $line]} { set section pin }
  # Beside a wide obstruction the spacing table asks for 0.072 um, more than
  # the cut-back leaves, so the top's router would keep off the reserved
  # tracks. The M7 obstructions are therefore spaced as minimum-width wires.
  if {[regexp {^(\s*)LAYER\s+(\S+)} $line -> indent current]} {
    if {$section eq "obs" && $current eq "M7"} {
      set line [format "%sLAYER M7 DESIGNRULEWIDTH %.3f ;" $indent $m7_min_width]
    }
  }
  if {$section eq "obs" && $current eq "M7" &&
      [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach box $reserved { set pieces [subtract $pieces $box] }
    foreach piece $pieces {
      puts $out [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
    }
    incr cut
    continue
  }
  puts $out $line
}
close $in
close $out
puts "abstract: $cut obstructions on M7 cut back from [llength $reserved] reserved tracks"
