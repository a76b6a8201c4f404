# Layout constraints of the low-power version: the base's layout constraints,
# and the memory clock gates' planned advance while the clock is ideal.
set constraints_lp_layout [file dirname [file normalize [info script]]]
source [file join $constraints_lp_layout .. .. layout flow.sdc]

# MEMORY CLOCK GATES
# The tree clocks each memory macro about 30 ps ahead of the registers' mean,
# as in the base, and feeds the macro's clock gate one gate delay earlier
# (about 37 ps at SS for the x8 gate): the gate is clocked about 70 ps ahead
# of the registers. Placement times with ideal clocks, so it is given these
# latencies, and judges the gates' enable paths against the advance that
# the tree will build. A pin's latency also overrides the propagated clock, so
# once the tree is built it is taken off again, for the stage that read these
# constraints before its tree.
set memories {*.u_sram_a0 *.u_sram_a1 *.u_table_lo *.u_table_hi *.u_sine}
set gate_clocks  [get_pins [lmap memory $memories { string cat $memory .u_gate.u_icg/CLK }]]
set macro_clocks [get_pins [lmap memory $memories { string cat $memory .u_macro/clk }]]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -70 $gate_clocks
  set_clock_latency -30 $macro_clocks
} else {
  unset_clock_latency $gate_clocks
  unset_clock_latency $macro_clocks
}
