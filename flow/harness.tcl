source [file join [file dirname [info script]] common.tcl]

set abstract $::env(HARNESS_LEF)
set reports $::env(REPORTS_DIR)
file mkdir $reports

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $abstract
foreach file $::env(LIB_FILES) { read_liberty $file }
read_verilog $::env(HARNESS_NETLIST)
link_design sloc_harness

set block [ord::get_db_block]
set sloc [$block findInst u_sloc]
set master [$sloc getMaster]
set block_width [to_microns [$master getWidth]]
set block_height [to_microns [$master getHeight]]

# OUTLINE
# The block sits on a point common to the site grid and to the M4, M5 and M7
# tracks (1.728 um in x, 2.16 um in y), so its pins and its reserved M7
# tracks fall on the top's tracks.
set block_x 10.368
set block_y 10.8
set die_width [expr {2 * $block_x + $block_width}]
set die_height [expr {2 * $block_y + $block_height}]
set core_margin 1.08
set core_sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
set core_rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_sites * $site_width}] [expr {$core_margin + $core_rows * $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

place_macro -macro_name u_sloc -location [list $block_x $block_y] -exact
$sloc setPlacementStatus FIRM
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
puts [format "die %.3f x %.3f um, block at %.3f %.3f, %d sites x %d rows" \
  $die_width $die_height $block_x $block_y $core_sites $core_rows]

# TOP PORTS
# Each on the north edge above the block pin that it drives.
foreach port {clk scan_en test_mode} {
  set box [[lindex [[$master findMTerm $port] getMPins] 0] getBBox]
  set x [expr {$block_x + [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
}

# BUS REGISTERS
# Sources in a row under the block and sinks in a row over it, one pair to a
# column, so that the short way between them lies over the block.
set bus [llength [get_cells bus_south_*]]
set bus_pitch [expr {($block_width - 20.0) / $bus}]
set south_row [expr {int(($block_y - $macro_halo_y - $core_margin) / $row_height) - 2}]
set north_row [expr {int(($block_y + $block_height + $macro_halo_y - $core_margin) / $row_height) + 2}]
for {set bit 0} {$bit < $bus} {incr bit} {
  set site [expr {int(round(($block_x + 10.0 + $bit * $bus_pitch - $core_margin) / $site_width))}]
  set x [expr {$core_margin + $site * $site_width}]
  foreach {name row} [list bus_south_$bit $south_row bus_north_$bit $north_row] {
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    place_inst -name $name -location [list $x [expr {$core_margin + $row * $row_height}]] \
      -orientation $orient -status FIRM
  }
}

# REGISTERS ACROSS THE BLOCK
# Pairs west and east of the block, one to a row, and pairs south and north of
# it, between the bus columns and three rows further out. Their nets may use
# M2 to M7, and their short way lies through the block.
set cross [llength [get_cells from_west_*]]
if {$cross > 0} {
  set row_pitch [expr {($block_height - 20.0) / $cross}]
  set west_x [expr {$core_margin + round(($block_x - $macro_halo_x - 3.0 - $core_margin) / $site_width) * $site_width}]
  set east_x [expr {$core_margin + round(($block_x + $block_width + $macro_halo_x + 2.0 - $core_margin) / $site_width) * $site_width}]
  for {set bit 0} {$bit < $cross} {incr bit} {
    set row [expr {int(round(($block_y + 10.0 + $bit * $row_pitch - $core_margin) / $row_height))}]
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    set y [expr {$core_margin + $row * $row_height}]
    place_inst -name from_west_$bit -location [list $west_x $y] -orientation $orient -status FIRM
    place_inst -name to_east_$bit -location [list $east_x $y] -orientation $orient -status FIRM
  }
  set column_pitch [expr {($block_width - 20.0) / $cross}]
  for {set bit 0} {$bit < $cross} {incr bit} {
    set site [expr {int(round(($block_x + 10.0 + ($bit + 0.5) * $column_pitch - $core_margin) / $site_width))}]
    set x [expr {$core_margin + $site * $site_width}]
    foreach {name row} [list from_south_$bit [expr {$south_row - 3}] to_north_$bit [expr {$north_row + 3}]] {
      set orient [expr {$row % 2 ? "MX" : "R0"}]
      place_inst -name $name -location [list $x [expr {$core_margin + $row * $row_height}]] \
        -orientation $orient -status FIRM
    }
  }
}

# PLACEMENT
global_placement -density 0.3 -skip_routability
detailed_placement
check_placement -verbose

# ROUTING
# The bus is held to M7, whose reserved tracks are the only ones that the
# block leaves open for the top.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_net_routing -layers M7 [get_nets bus*]
global_route -congestion_iterations 50
file delete -force $reports/harness_drc.rpt
detailed_route -output_drc $reports/harness_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# A report that is missing, or has text but no violation in it, is an error.
proc violations {report} {
  if {![file exists $report]} { error "no router report $report" }
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} { error "unread router report $report" }
  return $count
}
set route_violations [violations $reports/harness_drc.rpt]
puts "detailed route: $route_violations violations"

file delete -force $reports/harness_check.rpt
detailed_route -check_only -output_drc $reports/harness_check.rpt
set check_violations [violations $reports/harness_check.rpt]
puts "router check: $check_violations violations"

set wiring_faults [check_wiring]
puts "wiring: $wiring_faults faults"

# SHAPES ON THE ABSTRACT
# Every wire and via of the top against the abstract's obstructions on the
# same layer, binned by x; touching is allowed, overlap is a short.
set bin [to_dbu 2.0]
set origin_x [to_dbu $block_x]
set origin_y [to_dbu $block_y]
set blocked [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ni {ROUTING CUT}} continue
  set rect [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
    [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
  for {set column [expr {[lindex $rect 0] / $bin}]} {$column <= [lindex $rect 2] / $bin} {incr column} {
    dict lappend blocked [$layer getName],$column $rect
  }
}

# An abstract may draw an obstruction over a pin (release 1.0 did on M5 at the
# north edge), so an overlap that stays within a pin of the net's own block
# terminal is not counted.
proc shorts_of {layer x0 y0 x1 y1 pins} {
  upvar blocked blocked bin bin
  set found 0
  for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
    if {![dict exists $blocked $layer,$column]} continue
    foreach rect [dict get $blocked $layer,$column] {
      lassign $rect bx0 by0 bx1 by1
      if {$x0 >= $bx1 || $x1 <= $bx0 || $y0 >= $by1 || $y1 <= $by0} continue
      set ox0 [expr {max($x0, $bx0)}]
      set oy0 [expr {max($y0, $by0)}]
      set ox1 [expr {min($x1, $bx1)}]
      set oy1 [expr {min($y1, $by1)}]
      set inside 0
      foreach pin $pins {
        lassign $pin pin_layer px0 py0 px1 py1
        if {$pin_layer eq $layer && $ox0 >= $px0 && $oy0 >= $py0 && $ox1 <= $px1 && $oy1 <= $py1} { set inside 1 }
      }
      if {!$inside} { incr found }
    }
  }
  return $found
}

proc block_pins {net inst dx dy} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    }
  }
  return $pins
}

# A box of a net across the block that lies inside the block's outline is
# counted, unless it is on M7 and within the width of a reserved track.
proc inside_block {layer x0 y0 x1 y1} {
  global origin_x origin_y block_right block_top reserved_offset reserved_pitch reserved_half
  set left [expr {max($x0, $origin_x)}]
  set right [expr {min($x1, $block_right)}]
  if {$left >= $right || max($y0, $origin_y) >= min($y1, $block_top)} { return 0 }
  if {$layer eq "M7"} {
    set track [expr {$reserved_offset + round(double(($left + $right) / 2 - $reserved_offset) / $reserved_pitch) * $reserved_pitch}]
    if {$left >= $track - $reserved_half && $right <= $track + $reserved_half} { return 0 }
  }
  return 1
}

set reserved_pitch [to_dbu [expr {$m7_track_pitch * $m7_reserve_every}]]
set reserved_offset [expr {$origin_x + [to_dbu $m7_track_offset]}]
set reserved_half [expr {[to_dbu $m7_min_width] / 2}]
set block_top [expr {$origin_y + [to_dbu $block_height]}]
set block_right [expr {$origin_x + [to_dbu $block_width]}]
set shorts 0
set crossing 0
set across [dict create]
set across_routed 0
set across_over 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set crosses 0
  set pins [block_pins $net $sloc $origin_x $origin_y]
  set is_across [regexp {^(west_east|south_north)\[} [$net getName]]
  if {$is_across} {
    incr across_routed
    set inside {}
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set boxes [$via getBoxes]
      set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
      set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
      set dx [expr {[$shape xMin] - $left}]
      set dy [expr {[$shape yMin] - $bottom}]
      foreach box $boxes {
        set box_layer [[$box getTechLayer] getName]
        set rect [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        set count [shorts_of $box_layer {*}$rect $pins]
        if {$count > 0} { puts "short: [$net getName] via [$via getName] at [$shape xMin] [$shape yMin]" }
        incr shorts $count
        if {$is_across && [inside_block $box_layer {*}$rect]} { lappend inside $box_layer }
      }
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set count [shorts_of $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $pins]
    if {$count > 0} { puts "short: [$net getName] $layer at [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]" }
    incr shorts $count
    if {$is_across && [inside_block $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend inside $layer
    }
    # A crossing is one M7 wire from below the block to above it, centred on a
    # reserved track within the block's width.
    set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {$layer eq "M7" && [$shape yMin] <= $origin_y && [$shape yMax] >= $block_top &&
        $centre > $origin_x && $centre < $block_right && ($centre - $reserved_offset) % $reserved_pitch == 0} {
      set crosses 1
    }
  }
  if {[string match bus* [$net getName]]} { incr crossing $crosses }
  if {$is_across} {
    if {[string match south_north* [$net getName]]} { incr across_over $crosses }
    if {[llength $inside]} { dict set across [$net getName] $inside }
  }
}
puts "shapes on the abstract's obstructions: $shorts"
puts "bus nets over the block on reserved M7 tracks: $crossing of $bus"

# NETS ACROSS THE BLOCK
set across_shapes 0
foreach name [lsort -dictionary [dict keys $across]] {
  set layers [dict get $across $name]
  puts "inside the block: $name, shapes on [lsort -unique $layers]: [llength $layers]"
  incr across_shapes [llength $layers]
}
puts "nets across the block: $across_routed of [expr {2 * $cross}] routed, $across_shapes shapes of [dict size $across] nets inside the outline off the reserved M7 tracks, $across_over of $cross south to north over the block on reserved M7 tracks"
set across_faults {}
if {$cross == 0} { lappend across_faults "no nets across the block in the wrapper" }
if {$across_routed < 2 * $cross} { lappend across_faults "[expr {2 * $cross - $across_routed}] nets across the block without wires" }
if {$across_shapes > 0} {
  lappend across_faults "$across_shapes shapes of [dict size $across] nets inside the block outline off the reserved M7 tracks"
}
if {[llength $across_faults]} {
  puts "harness crossing: fail ([join $across_faults {, }])"
} else {
  puts "harness crossing: pass"
}

save_stage harness

set faults {}
if {$route_violations > 0} { lappend faults "$route_violations violations after routing" }
if {$check_violations > 0} { lappend faults "$check_violations violations at the router check" }
if {$wiring_faults > 0} { lappend faults "$wiring_faults wiring faults" }
if {$shorts > 0} { lappend faults "$shorts shapes on the abstract's obstructions" }
if {$bus == 0 || $crossing < $bus} { lappend faults "[expr {$bus - $crossing}] of $bus bus nets not over the block on reserved M7 tracks" }
if {[llength $faults]} {
  error "harness route: [join $faults {, }]"
}
puts "harness route: pass"
