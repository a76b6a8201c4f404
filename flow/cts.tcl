source [file join [file dirname [info script]] common.tcl]

define_corners ss ff
foreach file $::env(LIB_FILES_SS) { read_liberty -corner ss $file }
foreach file $::env(LIB_FILES_FF) { read_liberty -corner ff $file }
read_db $results_dir/8_placed.odb
read_constraints

# The tree is routed on M5 and M6, so it is estimated with M5 rather than the
# platform's clock value, which is almost three times as resistive.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set start [clock seconds]
set cells_placed [llength [$block getInsts]]

proc report_corners {title} {
  puts "\n$title"
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "  %s  setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %6.1f ps  TNS %8.1f ps" $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  foreach corner {ss ff} {
    report_clock_skew -corner $corner -digits 1
  }
  # Late arrivals come from SS and early ones from FF.
  foreach kind {registers macros} {
    set late {}
    set early {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set macro [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
      if {$macro != ($kind eq "macros")} continue
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    foreach side {late early} corner {ss ff} {
      set values [set $side]
      puts [format "  %s clock latency at %s: %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $kind $corner \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }
}

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and hung on the register tree afterwards. The clock network is only
# known to the timer after a first update.
# With CTS_MACRO_GATES, each macro's clock pin is driven by a clock gate of
# its own (the low-power version): the gate's clock input is taken off
# instead, the gate is moved to the macro pin, and the macro pin is the one
# measured below.
sta::worst_slack_cmd max
set macro_gates [expr {[info exists ::env(CTS_MACRO_GATES)] && $::env(CTS_MACRO_GATES)}]
set macro_clocks {}
set measured_pin [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_register_clock]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$macro_gates} {
      set gate [[[$iterm getNet] getFirstOutput] getInst]
      set gate_clock [$gate findITerm CLK]
      if {$gate_clock eq "NULL"} { error "macro clock pin [$iterm getName] is not driven by a clock gate" }
      lassign [$iterm getAvgXY] found x y
      $gate setLocation $x $y
      dict set measured_pin [$gate_clock getName] $pin
      set iterm $gate_clock
    }
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [expr {[llength $macro_clocks] / 2}]"
if {$macro_gates} { puts "macro clock gates moved to their macro pins: [dict size $measured_pin]" }

# The pin whose arrival is set: the macro pin itself, or behind its gate.
proc measured {pin} {
  global measured_pin
  set name [[sta::sta_to_db_pin $pin] getName]
  if {[dict exists $measured_pin $name]} { return [dict get $measured_pin $name] }
  return $pin
}

# CLOCK TREE
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -no_inverters \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW)

# Each macro gets a buffer of its own, fed from the tree net and placed where
# the macro pin comes closest to CTS_MACRO_LEAD ahead of the registers' mean
# late arrival, without making a register under that net later than the
# latest of all or than it was, and with every clock pin there under
# CTS_MACRO_SLEW at SS.
# A macro clocked a little early eases hold at its inputs and setup on its read
# paths. Hung on a leaf directly, the pin's load (that of some 40 register
# pins) would clock the macro and that leaf's registers late.
# Nets below a tree net through buffers, and through clock gates if asked.
proc tree_nets {net {through_gates 0}} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -of_objects [get_cells [$inst getName]]] 0]
    if {$cell eq "" || [$inst getFirstOutput] eq "NULL"} continue
    if {[get_property $cell is_buffer] || ($through_gates && [get_property $cell is_clock_gate])} {
      lappend nets {*}[tree_nets [[$inst getFirstOutput] getNet] $through_gates]
    }
  }
  return $nets
}

proc register_pins {net} {
  set pins {}
  foreach tree_net [tree_nets $net 1] {
    foreach iterm [$tree_net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      set pin [sta::db_to_sta_pin $iterm]
      if {[get_property $pin is_register_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

proc latest {pins property} {
  set latest 0.0
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $latest} { set latest $value }
  }
  return $latest
}

estimate_parasitics -placement
set arrivals {}
set early_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} { lappend arrivals $arrival }
  set arrival [get_property $pin arrival_min_rise]
  if {$arrival ne ""} { lappend early_arrivals $arrival }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set ceiling [tcl::mathfunc::max {*}$arrivals]
set target [expr {$mean - $::env(CTS_MACRO_LEAD)}]
puts [format "register clock arrival: mean %.1f ps, latest %.1f ps; macro target %.1f ps" $mean $ceiling $target]

# With CTS_MACRO_LEAD_FF (ps), a macro pin's early arrival at FF is also held
# at least that far ahead of the registers' mean early arrival there, and a
# candidate is charged ten times each ps it falls short. Behind a clock gate, the
# macro's advance at SS alone left it 3.4 ps ahead at FF, where its inputs' hold
# is repaired.
set lead_ff [expr {[info exists ::env(CTS_MACRO_LEAD_FF)] ? $::env(CTS_MACRO_LEAD_FF) : ""}]
if {$lead_ff ne ""} {
  set mean_ff [expr {[tcl::mathop::+ {*}$early_arrivals] / [llength $early_arrivals]}]
  set target_ff [expr {$mean_ff - $lead_ff}]
  puts [format "register early clock arrival at FF: mean %.1f ps; macro early target at most %.1f ps" $mean_ff $target_ff]
}

set dbu [$block getDbUnitsPerMicron]

# The nets above a tree net, through buffers and through clock gates up to
# the root. Registers at the west end sit behind clock gates, so a walk that
# stopped at the gates offered their macros only late nets.
proc upstream_nets {net} {
  set nets {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL" || [$net getFirstOutput] eq "NULL"} break
    lappend nets $net
  }
  return $nets
}

# Macro buffers that a net feeds directly, other than the one being placed.
# A net that fed seven of them, with their long wires, clocked all seven
# 30 ps late.
proc macros_fed {net buffer} {
  global macro_buffers
  set count 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $name in $macro_buffers && $name ne [$buffer getName]} { incr count }
  }
  return $count
}

# Connects a macro's buffer to the candidate net, location and form that
# bring the macro pin closest to the target, as described above. A buffer
# sits at the macro pin or at the net's driver; or a small head buffer at the
# driver feeds the macro buffer at the pin, which loads the tree net with one
# small input and adds a stage of delay. Placed at the pins, buffers clocked
# the macros at the west end either 60 ps early or 40 ps late, from the
# clock gates' leaves or from the deep nets near them.
proc place_macro_buffer {pin buffer head root} {
  global block ceiling target macro_buffers macro_gates lead_ff target_ff
  set iterm [sta::sta_to_db_pin $pin]
  set input [$buffer findITerm A]
  set head_input [$head findITerm A]
  set head_net [[$head findITerm Y] getNet]
  lassign [$iterm getAvgXY] found x y
  set ranked {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getName] in $macro_buffers} continue
    lassign [$driver getAvgXY] found dx dy
    lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] $net]
  }
  # The nearest nets and every net above them.
  set candidates {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 11] {
    foreach net [concat [list [lindex $entry 1]] [upstream_nets [lindex $entry 1]]] {
      if {[dict exists $candidates $net]} continue
      set driver [$net getFirstOutput]
      if {[[$driver getInst] getName] in $macro_buffers} continue
      lassign [$driver getAvgXY] found dx dy
      dict set candidates $net [list $dx $dy]
    }
  }
  # The latest register under each candidate before the macro joins it: a
  # candidate is charged only for what it adds above that and the ceiling.
  $input disconnect
  $head_input disconnect
  estimate_parasitics -placement
  set floor {}
  dict for {net place} $candidates {
    dict set floor $net [expr {max($ceiling, [latest [register_pins $net] arrival_max_rise])}]
  }
  set best_cost inf
  dict for {net place} $candidates {
    set options [list head]
    if {[macros_fed $net $buffer] < $::env(CTS_MACROS_PER_NET)} { lappend options pin driver }
    foreach option $options {
      $input disconnect
      $head_input disconnect
      if {$option eq "head"} {
        $head_input connect $net
        $head setLocation {*}$place
        $input connect $head_net
        $buffer setLocation $x $y
      } else {
        $input connect $net
        $buffer setLocation {*}[expr {$option eq "pin" ? [list $x $y] : $place}]
      }
      estimate_parasitics -placement
      set pins [concat [list $pin] [register_pins $net]]
      if {$macro_gates} { lappend pins [measured $pin] }
      set cost [expr {abs([get_property [measured $pin] arrival_max_rise] - $target) +
                      10 * max(0.0, [latest $pins arrival_max_rise] - [dict get $floor $net]) +
                      10 * max(0.0, [latest $pins slew_max] - $::env(CTS_MACRO_SLEW))}]
      if {$lead_ff ne ""} {
        set cost [expr {$cost + 10 * max(0.0, [get_property [measured $pin] arrival_min_rise] - $target_ff)}]
      }
      if {$cost < $best_cost} {
        set best [list $net $option $place]
        set best_cost $cost
      }
    }
  }
  lassign $best net option place
  $input disconnect
  $head_input disconnect
  if {$option eq "head"} {
    $head_input connect $net
    $head setLocation {*}$place
    $input connect $head_net
    $buffer setLocation $x $y
  } else {
    $input connect $net
    $buffer setLocation {*}[expr {$option eq "pin" ? [list $x $y] : $place}]
  }
  estimate_parasitics -placement
  return $best
}

set macro_buffers {}
set macro_pins {}
set head_master [[ord::get_db] findMaster $::env(CTS_MACRO_HEAD)]
foreach {iterm root} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  $iterm connect $root
  set pin [sta::db_to_sta_pin $iterm]
  set buffer [insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro]
  set buffer [$block findInst [get_full_name $buffer]]
  set index [expr {[llength $macro_pins] / 4}]
  set head [odb::dbInst_create $block $head_master clkbuf_macro_head$index]
  set head_net [odb::dbNet_create $block clknet_macro_head$index]
  $head_net setSigType CLOCK
  [$head findITerm Y] connect $head_net
  $head setLocation $x $y
  $head setPlacementStatus PLACED
  lappend macro_buffers [$buffer getName] [$head getName]
  lappend macro_pins $pin $buffer $head $root
  lassign [place_macro_buffer $pin $buffer $head $root] net option
  puts [format "%s fed from %s (%s), late arrival %.1f ps, slew %.1f ps" [get_full_name [measured $pin]] [$net getName] $option \
    [get_property [measured $pin] arrival_max_rise] [get_property [measured $pin] slew_max]]
}

# A macro placed early changes its net's load once later ones join it, so
# each macro that ended more than CTS_MACRO_TOLERANCE from the target is
# placed again, once, with every other macro in place. Head buffers left
# unused are then removed.
foreach {pin buffer head root} $macro_pins {
  if {abs([get_property [measured $pin] arrival_max_rise] - $target) <= $::env(CTS_MACRO_TOLERANCE)} continue
  set before [get_property [measured $pin] arrival_max_rise]
  lassign [place_macro_buffer $pin $buffer $head $root] net option
  puts [format "%s placed again: fed from %s (%s), late arrival %.1f ps (was %.1f ps), slew %.1f ps" [get_full_name [measured $pin]] \
    [$net getName] $option [get_property [measured $pin] arrival_max_rise] $before [get_property [measured $pin] slew_max]]
}
set heads 0
foreach {pin buffer head root} $macro_pins {
  if {[[$head findITerm A] getNet] ne "NULL"} {
    incr heads
    continue
  }
  set head_net [[$head findITerm Y] getNet]
  odb::dbInst_destroy $head
  odb::dbNet_destroy $head_net
}
estimate_parasitics -placement
puts "macro head buffers kept: $heads"
set arrivals {}
foreach {pin buffer head root} $macro_pins { lappend arrivals [get_property [measured $pin] arrival_max_rise] }
puts [format "macro clock arrival: %.1f to %.1f ps, spread %.1f ps" [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
if {$lead_ff ne ""} {
  set arrivals {}
  foreach {pin buffer head root} $macro_pins { lappend arrivals [get_property [measured $pin] arrival_min_rise] }
  puts [format "macro early clock arrival at FF: %.1f to %.1f ps, mean advance %.1f ps" [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [expr {$mean_ff - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

report_cts

estimate_parasitics -placement
detailed_placement

# SCAN ORDER
# With SCAN_ORDER of clock, each chain keeps its flops and ends, but the flops
# on one clock net are made to follow each other. A shift step then sees only
# the skew inside one leaf, where location order needed hold buffers at every
# step from one leaf to another.
if {$::env(SCAN_ORDER) eq "clock"} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# PORT BUDGETS AFTER THE TREE
# The constraints measure the port budgets from the mean register latency,
# which only exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "After the tree, before repair"

# PORT BUFFERS
# A port whose net also reaches logic gets a buffer of its own. The buffer and
# the port's net are then kept out of the repairs, which would otherwise take
# the buffer out again or hang gates on the port's net. Inputs that reach
# registers alone stay open to hold repair.
proc cell_kind {iterm} {
  set cell [lindex [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]] 0]
  if {$cell eq ""} { return other }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { return buffer }
  if {[get_property $cell is_sequential]} { return register }
  return logic
}

set port_buffers 0
set port_nets 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [cell_kind $iterm] }
  }
  set location [lrange [$bterm getFirstPinLocation] 1 2]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $loads] == 0 || [lsort -unique $loads] eq "register"} continue
    if {$loads eq "buffer"} {
      set buffer [[lindex [$net getITerms] 0] getInst]
    } else {
      set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
        -location [lmap value $location { expr {double($value) / $dbu} }] \
        -buffer_name port_buffer -net_name port_net]
      set buffer [$block findInst [get_full_name $buffer]]
      incr port_buffers
    }
  } else {
    set driver [$net getFirstOutput]
    if {[llength $loads] == 0 && $driver ne "NULL" && [cell_kind $driver] eq "buffer"} {
      set buffer [$driver getInst]
    } else {
      # The output gets a buffer that drives it alone, on a net of its own.
      # A net left with the port's name would be read as the port in the DEF,
      # with two drivers and a loop through the buffer, so it is renamed.
      if {[$net getName] eq [$bterm getName]} {
        $net rename port_load_out$port_buffers
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] port_buffer_out$port_buffers]
      set port_net [odb::dbNet_create $block port_net_out$port_buffers]
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      $bterm disconnect
      $bterm connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      set net $port_net
      incr port_buffers
    }
  }
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr port_nets
}
puts "port buffers added: $port_buffers, port nets kept: $port_nets"

# SCAN ENABLE TREE
proc enable_fanout {net} {
  set widest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    if {$output ne "NULL" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set widest [expr {max($widest, [enable_fanout [$output getNet]])}]
    }
  }
  expr {max($widest, [llength [$net getITerms]])}
}

set scan_enable [$block findNet $::env(SCAN_ENABLE)]
set widest [enable_fanout $scan_enable]
puts "scan enable: widest fanout $widest"
if {$widest > $::env(SCAN_ENABLE_FANOUT)} {
  set_max_fanout $::env(SCAN_ENABLE_FANOUT) [current_design]
  repair_design
  puts "scan enable: widest fanout after repair [enable_fanout $scan_enable]"
}

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

# Hold buffers can land at the head of long nets, such as the store macros'
# shared inputs, and are then too weak for them.
repair_design

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corners "After repair"
puts "hold buffers added: $hold_buffers"
puts "cells added in this stage: [expr {[llength [$block getInsts]] - $cells_placed}]"
report_design_area
puts "clock tree stage run time: [expr {[clock seconds] - $start}] s"

save_stage 9_cts
write_sdc $results_dir/9_cts.sdc
