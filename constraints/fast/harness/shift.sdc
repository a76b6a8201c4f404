set constraints [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# CLOCK
create_clock -name clk -period 5000 [get_ports clk]

# MODE
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ENVIRONMENT
source [file join $constraints environment.sdc]
