# Cluster final stage

source $::env(FLOW_DIR)/setup.tcl
load_cluster_stage 4_route {slow fast} 1
run_hook final

# Fill the rows
filler_placement $::filler_cells
global_connect
check_placement -verbose

# Time on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
report_stage 5_final
report_power -corner slow > $::reports/5_final.power.rpt

# Write the database and netlist
save_stage 5_final
write_verilog -remove_cells $::filler_cells $::build/5_final.v

# Draw the SRAM from its abstract, because the kit has no layout of it
set sram_gds $::build/$::sram_master.gds
exec $::env(KLAYOUT) -zz -rd lef=$::sram_lef -rd tech=$::platform/KLayout/asap7.lyt -rd out=$sram_gds \
  -r $::env(FLOW_DIR)/abstract_gds.py >@ stdout 2>@ stderr

# Merge the cell, tile and SRAM layouts into the routed design
set layouts [concat [glob $::platform/gds/asap7sc7p5t_28_{L,SL}_*.gds] [list $::tile_views/bpc_tile.gds $sram_gds]]
exec $::env(KLAYOUT) -zz -rd layout_def=$::build/5_final.def -rd out=$::build/5_final.gds \
  -rd lefs=[join [concat [list $::tech_lef] $::cell_lefs [list $::tile_lef $::sram_lef]] ,] \
  -rd gds=[join $layouts ,] \
  -rd tech=$::platform/KLayout/asap7.lyt -r flow/lib/merge_gds.py >@ stdout 2>@ stderr
