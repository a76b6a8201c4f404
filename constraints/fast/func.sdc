# Fast grade (1.2 GHz): the base's functional mode with an 833 ps clock.
# Everything but the period is the base's: the port delays keep their values
# in ps, since they are the neighbours' own layouts and wires.
# The base's files in the folder above are sourced; for a tool that reads
# only one folder, scripts/inline_sdc.py writes a copy with them inlined.
set constraints [file dirname [file dirname [file normalize [info script]]]]

# CLOCK
create_clock -name clk -period 833 [get_ports clk]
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
