set constraints [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# CLOCK
# No uncertainty, as in the base's harness: the figures compared are the
# block's own.
create_clock -name clk -period 833 [get_ports clk]

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ENVIRONMENT
source [file join $constraints environment.sdc]
