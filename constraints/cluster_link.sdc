# Link port, on the core clock

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 450 [get_ports link_out_ready]
set_input_delay {*}$outside -min 0 [get_ports link_out_ready]
set_output_delay {*}$outside -max 450 [get_ports {link_out_data[*] link_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {link_out_data[*] link_out_valid}]
