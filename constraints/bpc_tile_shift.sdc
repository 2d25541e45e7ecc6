# Tile, scan shift mode

# Scan clock on the tile clock port
create_clock -name clk_scan -period 10000 [get_ports clk]

source constraints/common_margins.sdc
source constraints/common_ports.sdc

# Hold the scan enable high, since every scan clock edge shifts
set_case_analysis 1 [get_ports scan_en]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]

# Chain ends, between cluster segments and their lockup latches
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Other inputs from cluster registers, which shift too
set_input_delay {*}$outside -max 3000 [get_ports {instr[*] instr_valid step_en rst ex_in[*] scan_en}]
set_input_delay {*}$outside -min 20 [get_ports {instr[*] instr_valid step_en rst ex_in[*] scan_en}]
set_output_delay {*}$outside -max 3000 [get_ports {ex_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ex_out[*]}]
