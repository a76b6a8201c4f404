source [file join [file dirname [info script]] common.tcl]

read_stage 5_scan
read_constraints

global_placement -timing_driven -density $place_density

save_stage 6_global
