# Scan port while scan is off

# The chain ends are timed as core data, so that they stay short where the flow leaves the
# scan enable free; the shift mode holds them to the scan clock. The inputs get only 1 ps,
# because each reaches the first flop of a chain segment, as far as the ring node at the
# east end, under the crossing's bound of one core cycle, and only shift mode clocks data in
# from them.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 1 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $cluster_scan_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
