# Ring port, on the ring clock

set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 3200 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$outside -max 3200 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]
