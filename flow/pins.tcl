source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan

# Bits of the named ports, each bus in ascending order
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set width [llength [get_ports -quiet "${name}\[*\]"]]
    if {$width == 0} {
      if {[llength [get_ports -quiet $name]] != 1} {
        error "port $name not found"
      }
      lappend bits $name
      continue
    }
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "${name}\[$bit\]"
    }
  }
  return $bits
}

# A column of pins centred on y_centre, first name northmost
proc place_column {names x y_centre pitch layer} {
  set bits [port_bits $names]
  set y [expr {$y_centre + ([llength $bits] - 1) * $pitch / 2.0}]
  foreach bit $bits {
    place_pin -pin_name $bit -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  return [llength $bits]
}

# A row of pins centred on x_centre, first name westmost
proc place_row {names x_centre y pitch layer} {
  set bits [port_bits $names]
  set x [expr {$x_centre - ([llength $bits] - 1) * $pitch / 2.0}]
  foreach bit $bits {
    place_pin -pin_name $bit -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return [llength $bits]
}

# Antenna 0 on the north half of each edge, antenna 1 on the south half
set band_centre [expr {($core_y0 + $core_y1) / 2.0}]

set west_ports {in_a0 in_exp0 in_valid in_cfg in_sos in_idx in_exp1 in_a1}
set placed [place_column $west_ports 0 $band_centre $west_pin_pitch $pin_layer_horizontal]

set east_ports {out_a0 out_valid out_ready out_live out_cfg out_sym out_peer out_idx out_a1}
incr placed [place_column $east_ports $die_width $band_centre $east_pin_pitch $pin_layer_horizontal]

# The north pins sit over the middle pin channel of the north row, so that
# they reach the band without crossing a macro.
set north_ports {scan_in scan_en test_mode clk rst_n scan_out}
set store_width [to_microns [[[ord::get_db] findMaster $store_macro] getWidth]]
set channel_centre [expr {$core_x0 + 2 * ($channel_width + 2 * $store_width) + $channel_width / 2.0}]
incr placed [place_row $north_ports $channel_centre $die_height $north_pin_pitch $pin_layer_vertical]

set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
  error "placed $placed of $ports ports"
}

save_stage 2_pins
