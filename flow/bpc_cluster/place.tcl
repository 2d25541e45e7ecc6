# Cluster placement

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clock.tcl
load_cluster_stage 1_floorplan {slow fast}
run_hook place

# Fence the fixed points of the data flow in the spine
#
# The sequencer drives the address of all 24 SRAMs along both die edges, and the exchange
# register with its clamps joins the tiles' results and feeds every tile, so both go to the
# middle of the spine. The clock gates and reset registers of each column's two tiles go to
# the tiles' control corner, at their west edge beside the spine. Other cells may share
# these regions. Names are matched as regular expressions.
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} { $region addInst $inst; incr count; break }
    }
  }
  puts "place: $count cells fenced in $name"
}

set upper_bottom 1e9
set lower_top 0
foreach tile [tiles] {
  set box [$tile getBBox]
  if {[tile_index $tile] < 4} {
    set upper_bottom [expr {min($upper_bottom, [um [$box yMin]])}]
  } else {
    set lower_top [expr {max($lower_top, [um [$box yMax]])}]
  }
}
set middle [expr {[um [[[ord::get_db_block] getDieArea] dx]] / 2}]
fence spine_middle [list [expr {$middle - 60}] $lower_top [expr {$middle + 60}] $upper_bottom] \
  {{^u_sequencer\.} {^u_exchange\.(xchg_|u_clamp_|step_en_q|[a-z_]*valid_q|u_xchg_clk_gate)}}
foreach tile [tiles] {
  set index [tile_index $tile]
  if {$index >= 4} continue
  set west [um [[$tile getBBox] xMin]]
  set patterns {}
  foreach member [list $index [expr {$index + 4}]] {
    lappend patterns "^u_tile_clk_gate$member\\." [format {^tile_rst_q\\?\[%d\\?\]} $member]
  }
  fence tile_control$index [list [expr {$west - 4}] $lower_top [expr {$west + 16}] $upper_bottom] $patterns
}

# Place globally, timing driven
global_placement -timing_driven -routability_driven -density $::place_density

# Stitch the chains by location
stitch_cluster_chains $::scan_chains SDFH* $::scan_band

# Buffer every port, the scan ports included
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Buffer the scan clock port too, which buffer_ports leaves out as a clock input and which
# has no tree in the functional mode that the flow times
insert_buffer -net clk_scan -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clk_scan_port -net_name clk_scan_port
buffer_scan_clock_loads BUFx6f_ASAP7_75t_L 80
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
