# Timing of the paths that the link_held ECO added

set mode $::env(CHANGE_MODE)
set corner $::env(CHANGE_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
puts "change-paths: $mode mode at the $corner corner"

# Refuse parasitics that are older than the database
if {![file exists $::env(CHANGE_SPEF)] || [file mtime $::env(CHANGE_SPEF)] < [file mtime $::env(CHANGE_DATABASE)]} {
  puts "change-paths: FAIL, $::env(CHANGE_SPEF) is missing or older than $::env(CHANGE_DATABASE)"
  exit 1
}

# Load the final database with one corner's views and wires
read_db $::env(CHANGE_DATABASE)
foreach lib [glob $::env(KIT_DIR)/lib/asap7sc7p5t_*_{LVT,SLVT}_${tag}_*.lib] { read_liberty $lib }
read_liberty $::env(KIT_DIR)/lib/fakeram7_256x256.lib
read_liberty $::env(TILE_VIEW_DIR)/bpc_tile_${corner}.lib
read_spef $::env(CHANGE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/bpc_cluster_${mode}.sdc
set_propagated_clock [all_clocks]

# Name the new flop and the read register it feeds
set flop [get_cells {u_sequencer.link_held_q*}]
set read [get_cells {u_ctrl.reg_rdata_q[2]*}]
if {[llength $flop] != 1 || [llength $read] != 1} {
  puts "change-paths: FAIL, the new flop or the read register is missing"
  exit 1
}

# Report the worst path of each kind, and fail on a miss or on a path that is not timed
set report [open $::env(CHANGE_DIR)/${mode}_$corner.rpt w]
set status 0
proc judge {label delay args} {
  global report status
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts "change-paths: FAIL, $label has no timed path"
    set status 1
    return
  }
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  set verdict [expr {$slack >= 0 ? "met" : "MISSED"}]
  if {$slack < 0} { set status 1 }
  puts [format "change-paths: %-6s %-5s %-44s %8.1f ps %s (%s to %s)" $kind $::corner $label $slack $verdict \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $report "== $kind, $label"
  puts $report [sta::with_output_to_variable text [list report_checks -path_delay $delay -format full_clock_expanded \
    -fields {slew cap input nets fanout} {*}$args]]
  puts $report $text
}

if {$mode eq "func"} {
  judge "into the new flop" max -to [get_pins -of_objects $flop -filter "lib_pin_name == D"]
  judge "into the new flop" min -to [get_pins -of_objects $flop -filter "lib_pin_name == D"]
  judge "new flop to the read register" max -from $flop -to [get_pins -of_objects $read -filter "lib_pin_name == D"]
  judge "new flop to the read register" min -from $flop -to [get_pins -of_objects $read -filter "lib_pin_name == D"]
  judge "read register to the ring" max -from $read
  judge "read register to the ring" min -from $read
} else {
  judge "scan into the new flop" max -to [get_pins -of_objects $flop -filter "lib_pin_name == SI"]
  judge "scan into the new flop" min -to [get_pins -of_objects $flop -filter "lib_pin_name == SI"]
  judge "scan out of the new flop" max -from $flop
  judge "scan out of the new flop" min -from $flop
}
close $report
if {$status} {
  puts "change-paths: FAIL"
  exit 1
}
puts "change-paths: PASS, $mode mode at the $corner corner"
