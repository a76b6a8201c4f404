# ARGUMENTS
set options [dict create -top sloc -ntaps 2 -threads 8 -slvt 1 -effort medium -goal balanced -tries 1]
foreach {key value} $argv {
    if {![dict exists $options $key] && $key ni {-files -sdc -out}} {
        error "synth.tcl: unknown option $key"
    }
    dict set options $key $value
}
foreach key {-files -sdc -out} {
    if {![dict exists $options $key]} { error "synth.tcl: $key is required" }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

# LIBRARIES
# LVT comes first and sets the units (ps, fF); the macros' own ns and pF are converted.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts {LVT RVT}
if {[dict get $options -slvt]} { lappend vts SLVT }
set libs {}
foreach vt $vts {
    lappend libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/fakeram_32x46.lib \
    $lib_dir/fakeram7_256x32.lib
read_liberty $libs

# LAYOUT ESTIMATE
# Wire loads follow the kit's layers and the router's RC values.
set platform_dir $env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_32x46 fakeram7_256x32} {
    read_lef $platform_dir/lef/$macro.lef
}
flow_source $platform_dir/setRC.tcl
# Paths between registers get 5% more late derate than the layout's, to leave room for placement.
# Port delays count from the registers' clock, as at sign-off, so no tree latency is credited to inputs.
set_layout_estimate -figures {derate 0.05 latency 0}

# CELL CHOICE
# The platform bars the smallest drive strengths to ease routing.
# Scan insertion later swaps DFFHQNx1 for SDFHx1, so every other flop is barred.
# Clock gates come only from the RTL's wrapper.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASR* DHL* DLL*
    SDF* ICG*
}
unset_dont_use ICGx1_ASAP7_75t_R

# SOURCES
set sources {}
set list_file [open [dict get $options -files]]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $list_file
read_rtl -top $top -parameter NTAPS=[dict get $options -ntaps] $sources

# REGISTERS
set_reset_inputs rst_n
# Registers keep the RTL's names, values and count, so that the sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
set sdc [dict get $options -sdc]
read_sdc -read_dir /opt/signoff $sdc

# Clock gates with a constant enable would otherwise be removed.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

# SYNTHESIS
set_thread_count [dict get $options -threads]
file delete -force $out/stages
synthesize -effort [dict get $options -effort] -goal [dict get $options -goal] -tries [dict get $options -tries] \
    -stages $out/stages

# RESULTS
write_netlist $out/$top.v
set lib_list [open $out/libs.txt w]
puts $lib_list [join $libs \n]
close $lib_list

# The copy of the constraints is one file, with the project's own sourced files inlined.
proc inline_sdc {path} {
    set text {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*source \[file join \$constraints (\S+)\]\s*$} $line -> name]} {
            append text [inline_sdc [file join [file dirname $path] $name]]
        } else {
            append text $line \n
        }
    }
    close $file
    return $text
}
set copy [open $out/$top.sdc w]
puts -nonewline $copy [inline_sdc $sdc]
close $copy

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_checks -path_count 200 -format end > $out/endpoints.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types > $out/electrical.rpt
write_register_record $out/registers.tsv

# SUMMARY
# Vt shares are of standard cells; buffers and inverters are counted apart from logic.
set counts [dict create cells 0 macros 0 flops 0 buffers 0 inverters 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [string match fakeram* $name]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match DFF* $name]} { dict incr counts flops }
    if {[get_property $cell is_buffer]} { dict incr counts buffers }
    if {[get_property $cell is_inverter]} { dict incr counts inverters }
    switch -glob $name {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
}
set cells [dict get $counts cells]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / max($cells, 1)}]
if {$slvt_share > 25.0} {
    flow_warning [format "SLVT is %.1f%% of the cells, over the 25%% that the specification allows" $slvt_share]
}
set summary [open $out/summary.rpt w]
puts $summary "ntaps [dict get $options -ntaps]"
puts $summary "cells $cells"
puts $summary "macros [dict get $counts macros]"
puts $summary "flops [dict get $counts flops]"
puts $summary "buffers [dict get $counts buffers]"
puts $summary "inverters [dict get $counts inverters]"
puts $summary "logic [expr {$cells - [dict get $counts buffers] - [dict get $counts inverters]}]"
foreach vt {LVT RVT SLVT} {
    puts $summary [format "%s %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary
