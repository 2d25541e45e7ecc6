# Cluster ECO round on the final database

source $::env(FLOW_DIR)/setup.tcl
load_cluster_stage 5_final {slow fast} 1
run_hook eco

# Time on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics {*}$::extract_options -ext_model_file $::platform/rcx_patterns.rules
report_stage 6_0_before

# Keep every placed cell where it is, so that only new and resized cells move
remove_fillers
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Repair what is left on the routed design
set before [cell_states]
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_vt_swap
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Route again every net of a new, moved or resized cell
puts "eco: [unroute_changed $before] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::reports/6_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill again and report
filler_placement $::filler_cells
global_connect
extract_parasitics {*}$::extract_options -ext_model_file $::platform/rcx_patterns.rules
report_stage 6_eco
save_stage 6_eco
