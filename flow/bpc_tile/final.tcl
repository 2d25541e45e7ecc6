# Tile final stage

source flow/bpc_tile/setup.tcl
open_stage 4_route 1
run_hook final

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Time on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics {*}$::extract_options -ext_model_file $::platform/rcx_patterns.rules
report_stage 5_final

# Write the database, netlist and GDS
save_stage 5_final
write_verilog -remove_cells $filler_cells $::build/5_final.v
exec $::env(KLAYOUT) -zz -rd layout_def=$::build/5_final.def -rd out=$::build/5_final.gds \
  -rd lefs=[join [concat [list $::tech_lef] $::cell_lefs] ,] \
  -rd gds=[join [glob $::platform/gds/asap7sc7p5t_28_{L,SL}_*.gds] ,] \
  -rd tech=$::platform/KLayout/asap7.lyt -r flow/lib/merge_gds.py >@ stdout 2>@ stderr
