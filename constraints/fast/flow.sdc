# Fast grade (1.2 GHz): the clock and ports of the flow, as for the base.
# The base's files in the folder above are sourced; for a tool that reads
# only one folder, scripts/inline_sdc.py writes a copy with them inlined.
set constraints [file dirname [file dirname [file normalize [info script]]]]

# CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# scan_en and test_mode are left free, unlike in the sign-off modes, so that the flow also repairs hold on shift paths.

# ENVIRONMENT
source [file join $constraints drivers.sdc]
source [file join $constraints environment.sdc]

# PORTS
source [file join $constraints func_ports.sdc]
