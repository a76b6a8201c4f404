source [file join [file dirname [info script]] common.tcl]

read_stage 2_pins

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-70s %-5s %9.3f %9.3f" [$inst getName] $orient \
    [to_microns [$box xMin]] [to_microns [$box yMin]]]
}

# Lowest place at or below y that puts an upright macro's pins on M4 tracks
proc on_m4_track {y} {
  set pitch 0.048
  return [expr {floor($y / $pitch) * $pitch}]
}

# STORE ROWS
# Antenna 0 along the north edge, antenna 1 along the south edge
set rows {0 {} 1 {}}
foreach inst [macros_of $store_macro] {
  lassign [store_position [$inst getName]] antenna order
  if {$antenna ni {0 1}} {
    error "antenna $antenna of [$inst getName]"
  }
  dict lappend rows $antenna [list $order $inst]
}

lassign [size_of $store_macro] store_width store_height
foreach antenna {0 1} {
  set members [lsort -index 0 -dictionary [dict get $rows $antenna]]
  if {[llength $members] != 9} {
    error "antenna $antenna has [llength $members] store macros, not 9"
  }
  # Pairs stand back to back, pins outwards; the south row is the north row
  # mirrored about the horizontal axis, so read data faces the band.
  if {$antenna == 0} {
    set y [expr {$core_y1 - $store_height}]
    set orients {R0 MY}
  } else {
    set y $core_y0
    set orients {MX R180}
  }
  set position 0
  foreach member $members {
    set pair [expr {$position / 2}]
    set side [expr {$position % 2}]
    set x [expr {$core_x0 + ($pair + 1) * $channel_width + (2 * $pair + $side) * $store_width}]
    put_macro [lindex $member 1] $x $y [lindex $orients $side]
    incr position
  }
}

# TABLES
# The peer tables stand one above the other at the west end of the band, the
# sine table east of them; all face their pins east, to the ramp and lanes.
set band_centre [expr {($core_y0 + $core_y1) / 2.0}]
lassign [size_of $peer_macro] peer_width peer_height
set peers [macros_of $peer_macro]
if {[llength $peers] != 2} {
  error "found [llength $peers] peer-table macros, not 2"
}
set x [expr {$core_x0 + $ingress_width}]
put_macro [lindex $peers 0] $x [on_m4_track [expr {$band_centre + $table_gap / 2.0}]] MY
put_macro [lindex $peers 1] $x [on_m4_track [expr {$band_centre - $table_gap / 2.0 - $peer_height}]] MY

lassign [size_of $sine_macro] sine_width sine_height
set sines [macros_of $sine_macro]
if {[llength $sines] != 1} {
  error "found [llength $sines] sine-table macros, not 1"
}
set x [expr {$x + $peer_width + $channel_width}]
put_macro [lindex $sines 0] $x [on_m4_track [expr {$band_centre - $sine_height / 2.0}]] MY

save_stage 3_macros
