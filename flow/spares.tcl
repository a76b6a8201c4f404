source [file join [file dirname [info script]] common.tcl]

read_stage 6_global
set block [ord::get_db_block]
set db [ord::get_db]

# GROUPS
# A logic group serves a change in the unit that it sits in, a buffer group
# repairs hold or drives a long wire anywhere on the grid. The kit's scan
# flip-flop has only QN and there is no MUX2, so each spare flip-flop comes
# with the select (AOI22) and inverter that a held register needs.
set group_cells(logic) {
  ff SDFHx1 select AOI22xp5 ffinv INVx1
  nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2xp33 nor1 NOR2xp33 inv0 INVx1 inv1 INVx1
  aoi AOI21xp5 oai OAI21xp5 ao AO22x1 xor XOR2xp5 buf BUFx2 tie TIELOx1
}
set group_cells(buffer) {
  buf0 BUFx2 buf1 BUFx2 delay HB1xp67 inv INVx1 nand NAND2xp5 nor NOR2xp33 tie TIELOx1
}

proc cell_master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "no cell ${cell}_ASAP7_75t_L"
  }
  return $master
}

proc group_width {kind} {
  global group_cells
  set width 0
  foreach {role cell} $group_cells($kind) {
    incr width [[cell_master $cell] getWidth]
  }
  return $width
}

# FREE ROOM
# Rows are already cut around the macros, so a row span is free when no
# fixed cell (tap, macro) or earlier group lies in it. Placed logic still
# overlaps and moves at detailed placement.
proc take {x0 y0 x1 y1} {
  global taken
  foreach row_y [array names taken] {
    if {$row_y < $y1 && $row_y >= $y0 - [to_dbu $::row_height] + 1} {
      lappend taken($row_y) [list $x0 $x1]
    }
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] $row]
  set taken([$box yMin]) {}
}
set rows [lsort -integer -index 0 $rows]
set site_dbu [to_dbu $site_width]

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc span_free {x0 x1 row_y} {
  global taken
  foreach span $taken($row_y) {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# Nearest free span of the group's width to (x, y), searched outwards
# within reach; empty when there is none.
proc free_spot {x y width reach} {
  global rows site_dbu
  set best {}
  set best_distance [expr {$reach + 1}]
  foreach entry $rows {
    lassign $entry row_y row_x0 row_x1 row
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set height [[$row getSite] getHeight]
    set start [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site_dbu) * $site_dbu}]
    for {set step 0} {$step * $site_dbu <= $reach} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site_dbu}]
        if {$left < $row_x0 || $left + $width > $row_x1} {
          continue
        }
        set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
        if {$distance >= $best_distance} {
          continue
        }
        if {[span_free $left [expr {$left + $width}] $row_y]} {
          set best [list $left $row]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# A group placed fixed from its left end, its inputs on its own tie cell
proc place_group {name kind x y reach} {
  global block group_cells taken
  set width [group_width $kind]
  set spot [free_spot $x $y $width $reach]
  if {$spot eq ""} {
    return 0
  }
  lassign $spot left row
  set row_y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set tie_net [odb::dbNet_create $block ${name}_low]
  set clock [[$block findBTerm clk] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set cursor $left
  foreach {role cell} $group_cells($kind) {
    set master [cell_master $cell]
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setOrient $orient
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    incr cursor [$master getWidth]
    foreach pin [$inst getITerms] {
      set pin_name [[$pin getMTerm] getName]
      if {[$pin isInputSignal]} {
        switch $pin_name {
          CLK { $pin connect $clock }
          SE  { $pin connect $scan_enable }
          SI  {}
          default { $pin connect $tie_net }
        }
      } elseif {[$pin isOutputSignal]} {
        if {$role eq "tie"} {
          $pin connect $tie_net
        } elseif {$role eq "ff"} {
          # The chain stitching follows QN from net to net.
          $pin connect [odb::dbNet_create $block ${name}_qn]
        }
      }
    }
    if {$role ne "ff"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  lappend taken($row_y) [list $left $cursor]
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# UNIT GROUPS
# SPARE_UNITS lists a name, an instance pattern and a group count for each
# unit. The registers that match the pattern are split into that many slices
# from west to east, and a group goes to the centre of each slice, so the
# groups follow the unit as global placement left it.
set reach [to_dbu $spare_reach]
set placed(logic) 0
set placed(buffer) 0
foreach {unit pattern count} $::env(SPARE_UNITS) {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend points [centre $inst]
    }
  }
  if {[llength $points] < $count} {
    error "spares: only [llength $points] registers match $pattern"
  }
  set points [lsort -integer -index 0 $points]
  set total [llength $points]
  for {set n 0} {$n < $count} {incr n} {
    set slice [lrange $points [expr {$n * $total / $count}] [expr {($n + 1) * $total / $count - 1}]]
    set sum_x 0
    set sum_y 0
    foreach point $slice {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set x [expr {$sum_x / [llength $slice]}]
    set y [expr {$sum_y / [llength $slice]}]
    # A slice's centre can fall on a macro that the unit's registers surround,
    # so the search widens to twice and four times the reach before it fails.
    set group_reach $reach
    while {![place_group spare_${unit}_$n logic $x $y $group_reach]} {
      if {$group_reach >= 4 * $reach} {
        error "spares: no room for group $n of $unit"
      }
      set group_reach [expr {2 * $group_reach}]
      puts [format "spare group %-16s searched again within %.1f um" spare_${unit}_$n [to_microns $group_reach]]
    }
    incr placed(logic)
    puts [format "spare group %-16s at %7.2f %7.2f" spare_${unit}_$n [to_microns $x] [to_microns $y]]
  }
}

# GRID
# Buffer groups on a grid over the central band, and along each pin channel
# of the macro rows.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set band_y0 [$core yMin]
set band_y1 [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach box $macros {
  lassign $box x0 y0 x1 y1
  if {$y1 < $middle && $y1 > $band_y0} {
    set band_y0 $y1
  }
  if {$y0 > $middle && $y0 < $band_y1} {
    set band_y1 $y0
  }
}

set columns [expr {max(1, round(double([$core dx]) / [to_dbu $spare_grid_pitch]))}]
set lines [expr {max(1, round(double($band_y1 - $band_y0) / [to_dbu $spare_grid_pitch]))}]
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + ($i * 2 + 1) * [$core dx] / ($columns * 2)}]
    set y [expr {$band_y0 + ($j * 2 + 1) * ($band_y1 - $band_y0) / ($lines * 2)}]
    if {[place_group spare_band_${j}_$i buffer $x $y $reach]} {
      incr placed(buffer)
    }
  }
}

# Channels: the gaps between store macros of one row, and the row's ends
foreach {name y0 y1} [list south [$core yMin] $band_y0 north $band_y1 [$core yMax]] {
  set edges [list [$core xMin]]
  set spans {}
  foreach box $macros {
    lassign $box x0 bottom x1 top
    if {$bottom >= $y0 && $top <= $y1} {
      lappend spans [list $x0 $x1]
    }
  }
  set gaps {}
  set previous [$core xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 - $previous > [to_dbu $channel_width] / 2} {
      lappend gaps [expr {($previous + $x0) / 2}]
    }
    set previous [expr {max($previous, $x1)}]
  }
  if {[$core xMax] - $previous > [to_dbu $channel_width] / 2} {
    lappend gaps [expr {($previous + [$core xMax]) / 2}]
  }
  set count [expr {max(1, round(double($y1 - $y0) / [to_dbu $spare_grid_pitch]))}]
  set k 0
  foreach x $gaps {
    for {set j 0} {$j < $count} {incr j} {
      set y [expr {$y0 + ($j * 2 + 1) * ($y1 - $y0) / ($count * 2)}]
      if {[place_group spare_${name}_channel_$k buffer $x $y $reach]} {
        incr placed(buffer)
      }
      incr k
    }
  }
}

# SUMMARY
set area 0
set cells 0
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    incr cells
  }
}
puts [format "spare groups: %d logic, %d buffer, %d cells, %.1f um2" $placed(logic) $placed(buffer) $cells $area]

save_stage 6_spares
