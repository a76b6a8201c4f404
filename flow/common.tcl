source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(RESULTS_DIR)
set store_macro  fakeram_256x64
set peer_macro   fakeram_32x46
set sine_macro   fakeram7_256x32

proc read_libraries {} {
  global platform_dir store_macro peer_macro sine_macro
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro [list $store_macro $peer_macro $sine_macro] {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_slow_liberty
}

# Slow corner views of every Vt, macros last
proc read_slow_liberty {} {
  global platform_dir store_macro peer_macro sine_macro
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro [list $store_macro $peer_macro $sine_macro] {
    read_liberty $lib_dir/$macro.lib
  }
}

proc read_stage {name} {
  global results_dir
  read_slow_liberty
  read_db $results_dir/$name.odb
}

proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Antenna and order of a store macro from its instance path.  The antenna is
# named (u_sram_a1, ant1) or, failing that, the first generate index; the
# remaining generate indices give the order along the row.
proc store_position {name} {
  set indices {}
  foreach {match value} [regexp -all -inline {\[(\d+)\]} $name] {
    lappend indices $value
  }
  if {[regexp {(?:_a|_ant|_antenna)(\d+)\M} $name -> antenna]} {
    return [list $antenna $indices]
  }
  if {[llength $indices] < 2} {
    error "no antenna index in $name"
  }
  return [list [lindex $indices 0] [lrange $indices 1 end]]
}

proc to_dbu {microns} {
  return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# Functional mode at the slow corner, wire values from the platform
proc read_constraints {} {
  global platform_dir dont_use_cells min_routing_layer max_routing_layer min_clock_layer
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
}
