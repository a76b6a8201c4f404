# Delays count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West: bins and commands from the FFT
set west [get_ports in_*]
set_input_delay {*}$outside -max 330 $west
set_input_delay {*}$outside -min 0 $west

# East: output stream and its ready
set east_out [get_ports {out_valid out_live out_cfg out_sym out_peer out_idx out_a0 out_a1}]
set_output_delay {*}$outside -max 470 $east_out
set_output_delay {*}$outside -min 0 $east_out
set_input_delay {*}$outside -max 470 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# North: reset, scan and test
set north_in [get_ports {rst_n scan_en test_mode scan_in}]
set_input_delay {*}$outside -max 470 $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max 470 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
