source [file join [file dirname [info script]] common.tcl]

read_stage 3_macros
set block [ord::get_db_block]

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The tap pass skips short row pieces beside macros.  Its endcaps are tap
# cells too and cover the pieces in the pin channels; any piece still
# without a tap gets one in its middle.
set tap [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  foreach x [expr {[dict exists $tapped $y] ? [dict get $tapped $y] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site) * $site}]
  set inst [odb::dbInst_create $block $tap "TAP_CHANNEL_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr added
}
puts "taps added in short rows: $added"

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps joined to an M8 and M9 mesh; M6 and M7 carry
# only the pads of the via stacks.  A minimum-width M7 pad on a free track
# breaks the end-of-line rule against the reserved track beside it, so every
# M5 strap is centred midway between two reserved tracks.  The pitch is a
# whole number of reserved-track periods, which keeps every strap there.
set reserve_period [expr {$m7_reserve_every * $m7_track_pitch}]
set first_gap [expr {int(ceil(($core_x0 + $m5_strap_offset - $m7_track_offset) / $reserve_period))}]
set first_centre [expr {$m7_track_offset + ($first_gap + 0.5) * $reserve_period \
  + $m7_reserve_phase * $m7_track_pitch}]
set m5_offset [expr {$first_centre - $core_x0}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -spacing [expr {$m5_strap_pitch / 2.0 - $m5_strap_width}] -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
  -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
  -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_columns 1 \
  -min_width_layers {M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# MACRO GRID
# The core M5 straps run over the macros, which block only M1 to M4, and pick
# up their M4 supply stripes.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 4_pdn
