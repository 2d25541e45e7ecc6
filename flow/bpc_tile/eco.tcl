# Tile timing ECO on the final database

source flow/bpc_tile/setup.tcl
open_stage 5_final 1
run_hook eco

# Read the sign-off parasitics of each corner if given, else extract
define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef }
} else {
  extract_parasitics {*}$::extract_options -ext_model_file $::platform/rcx_patterns.rules
}
report_stage 6_eco_before

# Repair on the routed design with the fill taken out
remove_fillers
set before [net_signatures]
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
destroy_changed_wires $before
global_route -end_incremental

# Route what changed, fill and time again
detailed_route -output_drc $::reports/6_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -or_seed $::seed -verbose 1
filler_placement $filler_cells
global_connect
extract_parasitics {*}$::extract_options -ext_model_file $::platform/rcx_patterns.rules
report_stage 6_eco
save_stage 6_eco
write_verilog -remove_cells $filler_cells $::build/6_eco.v
