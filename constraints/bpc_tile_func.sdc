# Tile, functional mode

# Period and budgets of the speed grade
source constraints/common_grade.sdc

# Core clock on the tile clock port
create_clock -name clk_core -period $core_period [get_ports clk]

source constraints/common_margins.sdc
source constraints/common_ports.sdc

# Hold the scan enable low, since the functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Instruction bus from the SRAM outputs
set_input_delay {*}$outside -max $tile_instr [get_ports {instr[*] instr_valid}]
set_input_delay {*}$outside -min 100 [get_ports {instr[*] instr_valid}]

# Step enable and reset from cluster registers, into the clock gate enables
set_input_delay {*}$outside -max $tile_step_en [get_ports step_en]
set_input_delay {*}$outside -max $tile_rst [get_ports rst]
set_input_delay {*}$outside -min 20 [get_ports {step_en rst}]

# Exchange word in from the exchange register
set_input_delay {*}$outside -max $tile_ex_in [get_ports {ex_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {ex_in[*]}]

# Slot results out through the clamps to the exchange register
set_output_delay {*}$outside -max $tile_ex_out [get_ports {ex_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ex_out[*]}]

# Scan ports, timed as data while scan is off
set_input_delay {*}$outside -max $tile_scan [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $tile_scan [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
