# Cluster placement

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clock.tcl
load_cluster_stage 1_floorplan {slow fast}
run_hook place

# Place globally, timing driven
global_placement -timing_driven -routability_driven -density $::place_density

# Stitch the chains by location
stitch_cluster_chains $::scan_chains SDFH* $::scan_band

# Buffer every port, the scan ports included, and keep the repairs from taking the buffers out
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
  }
}

# Keep the isolation clamps untouched from here on, now that the scan outputs that they drive
# have their port buffers
set clamps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_exchange.u_clamp_*.u_and} [$inst getName]]} { $inst setDoNotTouch 1; incr clamps }
}
if {$clamps != 80} { error "place: $clamps isolation clamps, expected 80" }

# Buffer the scan clock port too, which buffer_ports leaves out as a clock input and which
# has no tree in the functional mode that the flow times
insert_buffer -net clk_scan -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clk_scan_port -net_name clk_scan_port
buffer_scan_clock_loads BUFx6f_ASAP7_75t_L 80
keep_clock_muxes 1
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
