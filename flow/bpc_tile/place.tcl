# Tile placement

source flow/bpc_tile/setup.tcl
open_stage 1_floorplan
run_hook place

# Place globally, timing driven, with the options that the tool's hook adds
set options [expr {[info exists ::global_placement_options] ? $::global_placement_options : {}}]
global_placement -timing_driven -routability_driven -density $place_density {*}$options

# Stitch the chains by location
stitch_scan_chains $scan_chains SDFH* $scan_band

# Buffer every port, the scan ports included
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
save_stage 2_1_gpl
write_verilog $::build/2_1_gpl.v
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "gpl"} {
  report_stage 2_1_gpl
  exit
}

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
detailed_placement

# Repair setup with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
