# Layout constraints of the fast grade: its flow.sdc, and the scan enable
# timed over three clock periods.
set constraints_fast [file dirname [file dirname [file normalize [info script]]]]
source [file join $constraints_fast flow.sdc]

# SCAN ENABLE
# As in the base: both sign-off modes hold scan_en constant, and a change of it
# must reach every scan flip-flop within the shift cycle's 5,000 - 2,000 - 28
# = 2,972 ps. Three periods of 833 ps less the 470 ps input delay and 28 ps
# uncertainty leave the tree 2,001 ps, within that, and the hold check stays
# on the same edge.
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]
