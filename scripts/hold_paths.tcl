# Worst hold paths of the cluster

set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set count $::env(HOLD_COUNT)
set report_dir $::env(HOLD_DIR)
puts "hold: $mode mode at the $corner corner, $count worst ends"

# Refuse parasitics that are older than the database
if {![file exists $::env(HOLD_SPEF)] || [file mtime $::env(HOLD_SPEF)] < [file mtime $::env(HOLD_DATABASE)]} {
  puts "hold: FAIL, $::env(HOLD_SPEF) is missing or older than $::env(HOLD_DATABASE)"
  exit 1
}

# Load the final database with one corner's views and wires
read_db $::env(HOLD_DATABASE)
foreach lib [glob $::env(KIT_DIR)/lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_${tag}_*.lib] { read_liberty $lib }
foreach lib [glob $::env(HOLD_LIB_DIR)/asap7sc7p5t_SEQ_{LVT,SLVT}_${tag}_*.lib] { read_liberty $lib }
read_liberty $::env(KIT_DIR)/lib/fakeram7_256x256.lib
read_liberty $::env(TILE_VIEW_DIR)/bpc_tile_${corner}.lib
read_spef $::env(HOLD_SPEF)

# Read the constraints on the extracted tree, since the port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc constraints/bpc_cluster_${mode}.sdc
set_propagated_clock [all_clocks]

# Sort an end into the model that its figure rests on
proc kind {pin} {
  if {[get_property $pin is_port]} { return port }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  switch -glob $master {
    fakeram7_* { return sram }
    bpc_tile { return tile }
    ICG* { return clock_gate }
    DLL* { return lockup }
  }
  if {[get_property $pin lib_pin_name] eq "SI"} { return scan }
  return register
}

# List the worst ends with the parts of their slack
file mkdir $report_dir
set table [open $report_dir/${mode}_$corner.tsv w]
puts $table [join {slack start start_kind end end_kind start_arrival end_arrival capture data_cells hold_time uncertainty_less_crpr} \t]
set paths [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange $paths 0 [expr {$count - 1}]]
if {[llength $paths] == 0} {
  puts "hold: FAIL, no hold path found"
  exit 1
}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [$path pin]
  set capture [sta::time_sta_ui [$path target_clk_delay]]

  # Split the path at its start: arrival there, then the data cells up to the end
  set start_arrival [sta::time_sta_ui [[[$path path] start_path] arrival]]
  set end_arrival [sta::time_sta_ui [$path data_arrival_time]]
  set required [sta::time_sta_ui [$path data_required_time]]
  set margin [sta::time_sta_ui [$path margin]]
  set pins [[$path path] pins]
  set cells {}
  foreach pin [lrange $pins [lsearch -exact $pins $start] end] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend cells [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  puts $table [join [list \
    [format %.1f [sta::time_sta_ui [$path slack]]] \
    [get_full_name $start] [kind $start] [get_full_name $end] [kind $end] \
    [format %.1f $start_arrival] [format %.1f $end_arrival] [format %.1f $capture] [join $cells ,] \
    [format %.1f $margin] [format %.1f [expr {$required - $capture - $margin}]]] \t]
}
close $table
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input nets fanout} > $report_dir/${mode}_$corner.rpt
puts "hold: worst [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] ps, table in $report_dir/${mode}_$corner.tsv"
