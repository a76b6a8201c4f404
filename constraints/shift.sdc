set constraints [file dirname [file normalize [info script]]]

# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift: every chain shifts and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Scan test holds the macros' chip and write enables low.
set_case_analysis 1 [get_ports test_mode]

# ENVIRONMENT
source [file join $constraints drivers.sdc]
source [file join $constraints environment.sdc]

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
