# Layout constraints: flow.sdc, and the scan enable timed over three clock periods.
set constraints_layout [file dirname [file normalize [info script]]]
source [file join $constraints_layout .. flow.sdc]

# SCAN ENABLE
# Both sign-off modes hold scan_en constant (0 in func, 1 in shift), so no
# sign-off check times a change of it. It changes only between the shift and
# capture cycles of a scan test, which runs at the shift clock: 5,000 ps, with
# inputs up to 2,000 ps after the edge, so a change must reach every scan
# flip-flop within 5,000 - 2,000 - 28 = 2,972 ps. Timed like a functional
# input, within one period less its 470 ps of input delay, its tree took 662
# buffers (71.5 um2) of setup repair in the final revision. Three periods less the same 470 and 28 ps leave the tree 2,325 ps,
# within the shift cycle's 2,972 ps, and the hold check stays on the same edge.
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]
