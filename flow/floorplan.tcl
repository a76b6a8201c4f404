source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design sloc

# OUTLINE
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# M7 RESERVATION
# A routing blockage of minimum width on every reserved track, over the whole
# die, keeps signals, grid shapes and via pads off them.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set half_width [expr {$m7_min_width / 2.0}]
set reserved 0
for {set track $m7_reserve_phase} {1} {incr track $m7_reserve_every} {
  set x [expr {$m7_track_offset + $track * $m7_track_pitch}]
  if {$x + $half_width > $die_width} {
    break
  }
  odb::dbObstruction_create $block $m7 \
    [to_dbu [expr {$x - $half_width}]] 0 \
    [to_dbu [expr {$x + $half_width}]] [to_dbu $die_height]
  incr reserved
}
puts "M7 tracks reserved: $reserved"

save_stage 1_floorplan
