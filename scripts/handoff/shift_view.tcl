# Cluster timing model of the shift mode at one corner

source $::env(FLOW_DIR)/setup.tcl
set corner $::env(HANDOFF_CORNER)
set library_file $::env(HANDOFF_LIBRARY)
set library_name [file rootname [file tail $library_file]]
puts "handoff: $::level shift view, $corner corner"

load_stage 5_final
read_cluster_libraries [list $corner]
set ::clock_tree_built 1

# Read the shift constraints without driving cells
set sdc $::reports/${::level}_shift_${corner}_view.sdc
write_sdc_without_drivers constraints/${::level}_shift.sdc $sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
set_kit_rc
run_hook views

# Extract the corner's parasitics and write the model
define_process_corner -ext_model_index 0 X
extract_parasitics {*}$::extract_options -ext_model_file $::platform/rcx_patterns.rules
file mkdir [file dirname $library_file]
write_timing_model -library_name $library_name $library_file
puts "handoff: wrote $library_file"
