# Cluster, functional mode with VDD_EV off

# Period and budgets of the speed grade
source constraints/common_grade.sdc

# Core and ring clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 8000 [get_ports clk_ring]

# Select the functional clocks, shift off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock is held low outside scan mode; the muxes keep it off every register anyway
set_case_analysis 0 [get_ports clk_scan]

# Every tile output is unknown with its rail off, and the ring sets clamp_en before the rail
# drops, so the release input of every clamp gate is held at 0. This removes the paths that
# start in the unpowered tiles.
set_case_analysis 0 [get_pins -hierarchical {*u_clamp_ex*/B *u_clamp_scan*/B}]

source constraints/common_margins.sdc
source constraints/common_ports.sdc
source constraints/cluster_memories.sdc
source constraints/cluster_resets.sdc
source constraints/cluster_crossings.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
source constraints/cluster_link.sdc
source constraints/cluster_ring.sdc
source constraints/cluster_scan_ports.sdc
