# Cluster, scan shift mode

# Period of the speed grade's core clock, which bounds the reset inputs
source constraints/common_grade.sdc

# Scan clock, through both clock muxes
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# Select the scan clock and shift on every edge
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The core and ring clocks are held low while the chains shift; the muxes keep them off every
# register anyway
set_case_analysis 0 [get_ports {clk_core clk_ring}]

source constraints/common_margins.sdc
source constraints/common_ports.sdc
source constraints/cluster_memories.sdc
source constraints/cluster_resets.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]

# Chain ends
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Link and ring ports, whose registers shift on the scan clock too
set_input_delay {*}$outside -max 3000 [get_ports {link_out_ready ring_in_data[*] ring_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {link_out_ready ring_in_data[*] ring_in_valid}]
set_output_delay {*}$outside -max 3000 [get_ports {link_out_data[*] link_out_valid ring_out_data[*] ring_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {link_out_data[*] link_out_valid ring_out_data[*] ring_out_valid}]
