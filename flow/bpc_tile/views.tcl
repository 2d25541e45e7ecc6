# Tile hand-off views of one corner

source flow/bpc_tile/setup.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

read_kit [list $corner]
load_stage 5_final
set ::clock_tree_built 1

# Read the constraints without driving cells
write_sdc_without_drivers constraints/${level}_func.sdc $::build/views_func.sdc
read_sdc $::build/views_func.sdc
set_propagated_clock [all_clocks]
set_kit_rc
run_hook views

# Extract and write the corner's parasitics and timing model
define_process_corner -ext_model_index 0 X
extract_parasitics {*}$::extract_options -ext_model_file $::platform/rcx_patterns.rules
write_spef $views/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
report_checks -path_delay min_max > $::reports/views_$corner.rpt

# Write the abstract, netlist, constraints and GDS once.
# The abstract blocks every layer the tile uses, but on M6 only the tile's own tracks.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  set pin_centres {}
  foreach net {VDD_EV VSS} {
    foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] { lappend pin_centres [expr {([$box yMin] + [$box yMax]) / 2000.0}] }
    }
  }
  open_reserved_tracks $views/$level.lef M6 $m6_reserved_every 0.032 $die_width $die_height $pin_centres
  write_verilog -remove_cells $filler_cells $views/$level.v
  write_sdc $views/$level.sdc
  file copy -force $::build/5_final.gds $views/$level.gds
}
