set constraints [file dirname [file normalize [info script]]]

# CLOCK
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Scan test is off in functional operation, so the macros' enables follow the logic.
set_case_analysis 0 [get_ports test_mode]

# ENVIRONMENT
source [file join $constraints drivers.sdc]
source [file join $constraints environment.sdc]

# PORTS
source [file join $constraints func_ports.sdc]
