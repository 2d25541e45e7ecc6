# Tile clock tree

source flow/bpc_tile/setup.tcl
open_stage 2_place
run_hook cts

# Build the tree, with clock wires estimated on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $::reports/3_cts.skew.rpt

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_cts
save_stage 3_cts
