# Flat timing of the cluster with its tiles

set corner $::env(FLAT_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set platform $::env(PLATFORM_DIR)
set report_dir $::env(FLAT_DIR)
puts "flat: $corner corner"

# Refuse parasitics that are older than the netlist they annotate
foreach {spef netlist} [list $::env(FLAT_CLUSTER_SPEF) $::env(FLAT_CLUSTER_NETLIST) $::env(FLAT_TILE_SPEF) $::env(FLAT_TILE_NETLIST)] {
  if {![file exists $spef] || [file mtime $spef] < [file mtime $netlist]} {
    puts "flat: FAIL, $spef is missing or older than $netlist"
    exit 1
  }
}

# Read the kit and both final netlists, the tile as a module of its own
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
foreach lib [glob $::env(KIT_DIR)/lib/asap7sc7p5t_*_{LVT,SLVT}_${tag}_*.lib] { read_liberty $lib }
read_liberty $::env(KIT_DIR)/lib/fakeram7_256x256.lib
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_CLUSTER_NETLIST)
link_design -hier bpc_cluster

# Annotate the cluster wires
puts "flat: cluster parasitics from $::env(FLAT_CLUSTER_SPEF)"
read_spef $::env(FLAT_CLUSTER_SPEF)

# Annotate each tile copy with the tile's own parasitics. The copies are found in the netlist
# text, because the linked design keeps no hierarchical instance to query.
set netlist [open $::env(FLAT_CLUSTER_NETLIST)]
set tiles [regexp -all -inline -line {^\s*bpc_tile\s+(\S+)\s*\(} [read $netlist]]
close $netlist
set tiles [dict values $tiles]
puts "flat: tile parasitics from $::env(FLAT_TILE_SPEF) for [llength $tiles] copies: [join $tiles {, }]"
if {[llength $tiles] == 0} {
  puts "flat: FAIL, no tile copy in the cluster netlist"
  exit 1
}
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
report_parasitic_annotation

# Read the functional constraints with the built tree, as sign-off does
set ::clock_tree_built 1
puts "flat: constraints $::env(FLAT_SDC)"
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Put the port paths in groups of their own. They are reported but not judged, because the
# SDC budgets them from the mean clock arrival of every register in the session, which here
# takes in the tile registers, while sign-off budgets them on the cluster's own registers.
group_path -name from_ports -from [all_inputs]
group_path -name to_ports -to [all_outputs]

# Report the worst paths of both checks
file mkdir $report_dir
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input nets fanout} > $report_dir/$corner.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input nets fanout} > $report_dir/$corner.hold.rpt

# A path that starts or ends at a port
proc port_path {path} {
  expr {[get_property [get_property $path startpoint] is_port] || [get_property [$path pin] is_port]}
}

# Judge the worst path of every other group, between registers, macros and clock gates
set failed 0
foreach {check delay} {setup max hold min} {
  set worst ""
  set port_worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    if {[port_path $path]} {
      if {$port_worst eq "" || $slack < $port_worst} { set port_worst $slack }
    } elseif {$worst eq ""} {
      set worst $slack
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [$path pin]]
    }
  }
  if {$worst eq ""} {
    puts "flat: FAIL, no $check path found"
    set failed 1
    continue
  }
  set failing 0
  set failing_ports 0
  foreach path [find_timing_paths -path_delay $delay -slack_max -0.0001 -group_path_count 100000 -endpoint_path_count 1] {
    if {[port_path $path]} { incr failing_ports } else { incr failing }
  }
  puts [format "flat: %s worst %s slack %.1f ps, %d failing endpoints, worst from %s to %s" $corner $check $worst $failing $from $to]
  puts [format "flat: %s %s at the ports %.1f ps, %d failing endpoints, not judged" $corner $check $port_worst $failing_ports]
  if {$worst < 0} { set failed 1 }
}

if {$failed} {
  puts "flat: FAIL, negative slack at the $corner corner"
  exit 1
}
puts "flat: PASS at the $corner corner"
