# Ends with little slack at 1.0 GHz, read at a stage of the grade

set level $::env(LEVEL)
set stage $::env(ENDS_STAGE)
set limit $::env(ENDS_LIMIT_PS)
source $::env(FLOW_DIR)/setup.tcl

# Open the stage with the slow corner and the flow's constraints, clocks ideal before the tree
if {$level eq "bpc_cluster"} {
  load_stage $stage
  read_cluster_libraries slow
  set ::clock_tree_built 0
  set_kit_rc
  read_sdc constraints/bpc_cluster_func.sdc
} else {
  read_kit {slow}
  load_stage $stage
  set ::clock_tree_built 0
  read_sdc constraints/bpc_tile_func.sdc
  set_kit_rc
}
estimate_parasitics -placement

# Read the ends and their slack at 1.0 GHz from a sign-off timing table
set ends {}
set source [open $::env(ENDS_TABLE)]
foreach line [split [read $source] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} continue
  set slack [expr {[lindex $fields 4] * 1000.0}]
  if {$slack < $limit} { dict set ends [lindex $fields 5] $slack }
}
close $source
if {![dict size $ends]} {
  puts "ends: FAIL, no end under $limit ps in $::env(ENDS_TABLE)"
  exit 1
}

# Report each end's worst setup slack at the stage, grouped by the end's name with bit indexes
# taken out
set groups {}
set missing 0
dict for {end before} $ends {
  set object [expr {[string match */* $end] ? [get_pins -quiet [string map {[ \\[ ] \\]} $end]] : [get_ports -quiet [string map {[ \\[ ] \\]} $end]]}]
  if {$object eq ""} {
    puts "ends: $end not found"
    incr missing
    continue
  }
  set path [lindex [find_timing_paths -to $object -path_delay max] 0]
  if {$path eq ""} {
    puts "ends: no path to $end"
    incr missing
    continue
  }
  set now [sta::time_sta_ui [$path slack]]
  regsub -all {\[[0-9]+\]} $end {[*]} group
  dict lappend groups $group [list $before $now]
}
puts [format "ends: %-60s %5s %12s %12s" group count "1.0 GHz" "grade"]
dict for {group pairs} $groups {
  set before [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
  set now [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 1 }]]
  puts [format "ends: %-60s %5d %9.1f ps %9.1f ps" $group [llength $pairs] $before $now]
}
if {$missing} {
  puts "ends: FAIL, $missing ends not found or not timed"
  exit 1
}
puts "ends: [dict size $ends] ends read"
