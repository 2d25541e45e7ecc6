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
extract_parasitics {*}$::extract_options -ext_model_file $::platform/rcx_patterns.rules
report_stage 5_final
report_power -scene slow > $::reports/5_final.power.rpt

# Write the database and netlist
save_stage 5_final
write_verilog -remove_cells $::filler_cells $::build/5_final.v

# Merge the cell and tile layouts into the routed design. The kit has no layout of the SRAM, so
# its cell stays empty and stands for the macro as a black box, as in the stock flow. Drawn from
# its LEF, the SRAM breaks the M4 spacing and width rules by itself, because some pins end 24 nm
# from its own supply straps and each pin is 24 nm long.
set layouts [concat [glob $::platform/gds/asap7sc7p5t_28_{L,SL}_*.gds] [list $::tile_views/bpc_tile.gds]]
exec $::env(KLAYOUT) -zz -rd layout_def=$::build/5_final.def -rd out=$::build/5_final.gds \
  -rd lefs=[join [concat [list $::tech_lef] $::cell_lefs [list $::tile_lef $::sram_lef]] ,] \
  -rd gds=[join $layouts ,] \
  -rd tech=$::platform/KLayout/asap7.lyt -r flow/lib/merge_gds.py >@ stdout 2>@ stderr
