# Cluster routing

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clock.tcl
load_cluster_stage 3_cts {slow fast} 1
run_hook route

# Route globally, keeping a share of every layer for the detailed router
set_global_routing_layer_adjustment M2-M7 $::route_adjustment
global_route -congestion_report_file $::reports/4_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 4_1_groute

# Repair slew, load and timing on global routes, then reroute what moved. Setup repair swaps
# no threshold voltages, which keeps SLVT well under its 28% share of the cells.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_vt_swap
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::reports/4_route.congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage 4_2_repaired

# Route in detail
detailed_route -output_drc $::reports/4_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Find the hold ends at tile inputs under a margin in either mode. The margin covers the few ps
# by which hold inside a block reads worse in flat timing than in its view, with room to spare.
proc tile_hold_ends {margin} {
  set pins {}
  foreach tile [get_cells -filter "ref_name == bpc_tile"] {
    lappend pins {*}[get_pins -of_objects $tile -filter "direction == input"]
  }
  set ends {}
  foreach mode {func shift} {
    set_mode $mode
    foreach path [find_timing_paths -to $pins -path_delay min -slack_max $margin -group_path_count 1000 \
                    -endpoint_path_count 1] {
      dict set ends [get_full_name [$path pin]] 1
    }
  }

  # Where the grade asks for it, the first flops of the chains behind the scan inputs too
  if {[info exists ::scan_in_hold_margin]} {
    foreach mode {func shift} {
      set_mode $mode
      foreach path [find_timing_paths -from [get_ports scan_in*] -path_delay min -slack_max $::scan_in_hold_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        dict set ends [get_full_name [$path pin]] 1
      }
    }
  }
  set_mode func
  dict keys $ends
}

# Repair the hold that the extracted wires still miss, give each thin tile input a buffer of
# its own, and route what changed
define_process_corner -ext_model_index 0 X
extract_parasitics {*}$::extract_options -ext_model_file $::platform/rcx_patterns.rules
report_stage 4_3_extracted
set tile_ends [tile_hold_ends $::tile_hold_margin]
puts "route: [llength $tile_ends] tile input ends under $::tile_hold_margin ps of hold slack"

# Bring port registers that the routed tree reaches far from the others back near the mean, to
# four fifths of sign-off's bound. Placement's estimates did not show the outliers.
set before [cell_states]
set clock_nets {}
foreach clock {clk_core clk_ring} {
  lappend clock_nets {*}[balance_port_registers $clock 0.8 40]
}
if {[sta::worst_slack_cmd min] < 0 || [llength $tile_ends] || [llength $clock_nets]} {
  global_route -start_incremental
  foreach net $clock_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  repair_timing -hold -hold_margin $::hold_margin
  # One buffer for each thin end and round, until every tile input has the margin, since one
  # buffer (about 16 ps) did not cover the ends with the least slack
  for {set round 1} {$round <= 3 && [llength $tile_ends]} {incr round} {
    foreach pin $tile_ends {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
        -buffer_name tile_hold -net_name tile_hold
    }
    set tile_ends [tile_hold_ends $::tile_hold_margin]
    puts "route: round $round of tile input buffers, [llength $tile_ends] ends still under $::tile_hold_margin ps"
  }
  mend_hold_ends BUFx2_ASAP7_75t_L 3
  detailed_placement
  puts "route: [unroute_changed $before] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::reports/4_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# Nets named in the router's violation report
proc violation_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] { dict set nets $name 1 }
  }
  close $file
  dict keys $nets
}

# Route again, from their global routes, the nets of any violation that the router could not
# close. It keeps to the wires it has and retries the same few shapes, which a fresh start of
# those nets avoids.
for {set round 1} {$round <= 3} {incr round} {
  set nets [violation_nets $::reports/4_route.drc.rpt]
  if {![llength $nets]} break
  puts "route: round $round, [llength $nets] nets with violations routed again: $nets"
  global_route -start_incremental
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "route: no net $name in the database" }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/4_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
puts "route: [llength [violation_nets $::reports/4_route.drc.rpt]] nets with violations left"
save_stage 4_route
