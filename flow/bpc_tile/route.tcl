# Tile routing

source flow/bpc_tile/setup.tcl
open_stage 3_cts 1
run_hook route

# Route globally, keeping a share of every layer for the detailed router
set_global_routing_layer_adjustment M2-M6 $route_adjustment
global_route -congestion_report_file $::reports/4_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 4_1_groute

# Repair on global routes, then reroute what moved
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::reports/4_route.congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage 4_2_repaired

# Route in detail
detailed_route -output_drc $::reports/4_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -or_seed $::seed -verbose 1
save_stage 4_route
