# Clock insertion delay and skew

set level $::env(CLOCK_LEVEL)
set sdc $::env(CLOCK_SDC)
puts "clock: $level at the slow corner, from $::env(CLOCK_DATABASE), $::env(CLOCK_SPEF) and $sdc"

# Refuse parasitics that are older than the database
if {![file exists $::env(CLOCK_SPEF)] || [file mtime $::env(CLOCK_SPEF)] < [file mtime $::env(CLOCK_DATABASE)]} {
  puts "clock: FAIL, $::env(CLOCK_SPEF) is missing or older than $::env(CLOCK_DATABASE)"
  exit 1
}

# Load the final database, the slow views and the extracted wires
read_db $::env(CLOCK_DATABASE)
foreach lib [glob $::env(KIT_DIR)/lib/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib] { read_liberty $lib }
foreach lib $::env(CLOCK_MACRO_LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# Latency of a register clock pin, midway between its early and late arrival
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
  expr {($early + $late) / 2.0}
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Find the registers on paths from input ports and to output ports
set port_registers {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [get_cells -of_objects [$end pin]]] 1
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $end startpoint]]] 1
}

set figures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {}
  set port_latencies {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set value [latency $pin]
    if {$value eq ""} continue
    lappend latencies $value
    if {[dict exists $port_registers [get_full_name $cell]]} { lappend port_latencies $value }
  }
  if {[llength $latencies] == 0} {
    puts "clock: $name reaches no timed register"
    continue
  }

  # Report insertion and skew at every register, then at the port registers against the mean
  lassign [spread $latencies] low high mean
  puts [format "clock: %s %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $level $name [llength $latencies] $low $high $mean [expr {$high - $low}]]
  incr figures
  if {[llength $port_latencies] == 0} {
    puts "clock: $level $name: no register on a port path"
    continue
  }
  lassign [spread $port_latencies] port_low port_high port_mean
  set farthest [tcl::mathfunc::max [expr {abs($port_low - $mean)}] [expr {abs($port_high - $mean)}]]
  puts [format "clock: %s %s: %d port registers, insertion %.1f to %.1f ps, skew %.1f ps, farthest %.1f ps from the mean" \
    $level $name [llength $port_latencies] $port_low $port_high [expr {$port_high - $port_low}] $farthest]
}

if {$figures == 0} {
  puts "clock: FAIL, no clock figure could be read for $level"
  exit 1
}
puts "clock: PASS, $figures clock(s) reported for $level"
