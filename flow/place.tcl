source [file join [file dirname [info script]] common.tcl]

read_stage 5_scan
read_constraints

# Routability-driven as well: with the final revision's logic the lanes'
# multipliers beside the sine table overflowed one M6 track at global route.
# The placer buffers and sizes for timing at an overflow of 0.3, long before
# the cells settle. The layout keeps none of that (PLACE_KEEP_RESIZE 0) and
# leaves the repairs to the legal placement, which needed less area.
set keep_resize {}
if {$::env(PLACE_KEEP_RESIZE) ne ""} {
  set keep_resize [list -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)]
}
global_placement -timing_driven -routability_driven -density $place_density {*}$keep_resize

save_stage 6_global
