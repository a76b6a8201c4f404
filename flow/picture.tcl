source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(RESULTS_DIR)
set stage        $::env(PICTURE_STAGE)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_32x46 fakeram7_256x32} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $results_dir/$stage.def

# LAYOUT
# Rails and the supply mesh hide the cells, so only instances and pins are
# drawn.
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  lappend options -display_option [list Layers/[$layer getName] false]
}
save_image -width 1600 {*}$options $results_dir/$stage.png
