# Hand-off timing of one mode at one corner

source $::env(FLOW_DIR)/setup.tcl
source scripts/handoff/wrapper.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set report_file $::env(HANDOFF_REPORT)
set spef $::env(VIEW_DIR)/${::level}_$corner.spef
set sdc constraints/${::level}_$mode.sdc
set database $::build/5_final.odb
puts "handoff: $::level, mode $mode, $corner corner"

proc stop {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

# Refuse parasitics that are older than the database they annotate
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
  puts "handoff: FAIL, $spef is missing or older than $database"
  exit 1
}

# Read the final database, the corner's Liberty and its parasitics
if {$::level eq "bpc_cluster"} {
  load_stage 5_final
  read_cluster_libraries [list $corner]
} else {
  read_kit [list $corner]
  load_stage 5_final
}
read_spef $spef
sta::with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation

# Read the mode's constraints with the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write the constraints as read, which is the mode's hand-off SDC at the slow corner
set written_sdc $::env(HANDOFF_SDC)
write_sdc $written_sdc

# Collect the port budgets and their reference pins from the written constraints
set text [open $written_sdc]
set commands [string map [list "\\\n" " "] [read $text]]
close $text
set budgets {}
set references {}
foreach line [split $commands \n] {
  if {![regexp {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{(\S+)\}\]\s+(-min|-max)} $line -> direction value clock side]} continue
  if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]} {
    puts "handoff: FAIL, unread port delay: $line"
    exit 1
  }
  dict set budgets $port direction $direction
  dict set budgets $port clock $clock
  dict set budgets $port [string range $side 1 end] [format %.1f $value]
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      puts "handoff: FAIL, budgets of $clock count from two reference pins"
      exit 1
    }
    dict set references $clock $pin
  }
}
if {![dict size $budgets]} {
  puts "handoff: FAIL, $sdc sets no port delay"
  exit 1
}

# Early and late arrival of a clock's rising edge at a pin, in ps
proc clock_arrival {clock pin} {
  sta::with_output_to_variable report [list report_arrival -digits 3 [get_pins [string map {[ \\[ ] \\]} $pin]]]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
    error "no arrival of $clock at $pin"
  }
  list $early $late
}

# Worst slack of the paths through a port and the clock reconvergence credit that the path
# took, in ps, or "-" for both where none is timed
proc port_slack {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} { return {- -} }
  set end [lindex $paths 0]
  set slack [format %.2f [sta::time_sta_ui [$end slack]]]
  # A path under set_max_delay -ignore_clock_latency counts no clock tree, so it takes no credit
  if {[$end is_path_delay]} { return [list $slack 0.00] }
  sta::with_output_to_variable text [list report_checks $side [get_ports $port] -path_delay $delay -format full -digits 3]
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    error "no clock reconvergence line in the path through $port"
  }
  list $slack [format %.2f [expr {abs($credit)}]]
}

# Worst slack, total negative slack and failing endpoints of one check
proc check_summary {check delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "$check no path timed" }
  set worst [lindex $paths 0]
  set failing [llength [find_timing_paths -path_delay $delay -slack_max -0.0001 -group_path_count 100000 -endpoint_path_count 1]]
  format "%s worst slack %.2f ps, total negative slack %.2f ps, %d failing endpoints, worst from %s to %s" \
    $check [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]] $failing \
    [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]
}

# Group ports by interface
proc port_group {level port} {
  set patterns [expr {$level eq "bpc_cluster"
    ? {link link_* ring ring_* scan scan_*}
    : {instr instr* control {step_en rst} exchange ex_* scan scan_*}}]
  foreach {group globs} $patterns {
    foreach glob $globs { if {[string match $glob $port]} { return $group } }
  }
  return other
}

# Write the report
set out [open $report_file w]
puts $out "Hand-off timing of $::level, mode $mode, $corner corner"
puts $out "database $database"
puts $out "parasitics $spef: [string trim [lindex [split [string trim $annotation] \n] 0]]"
puts $out "constraints $sdc, as read: $written_sdc"
puts $out "times in ps; port budgets count from the arrival at each clock's reference pin;\nthe crpr columns give the clock reconvergence credit that each port's worst path took;\nport times are an output's arrival and required time at the port, and an input's at its input\ndelay ahead of the driving cell, the required time being the arrival plus the setup slack or\nless the hold slack"

puts $out "\n== summary"
puts $out [check_summary setup max]
puts $out [check_summary hold min]

puts $out "\n== clocks"
puts $out [format "%-10s %10s %10s %10s  %s" clock period early late reference]
foreach name [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
  set clock [get_clocks $name]
  set period [format %.1f [sta::time_sta_ui [$clock period]]]
  if {[dict exists $references $name]} {
    set pin [dict get $references $name]
    lassign [clock_arrival $name $pin] early late
  } else {
    lassign {- - -} early late pin
  }
  puts $out [format "%-10s %10s %10s %10s  %s" $name $period $early $late $pin]
}

puts $out "\n== ports"
puts $out [format "%-20s %-8s %-7s %-10s %8s %8s %9s %9s %9s %9s" port group dir clock max min setup hold setup_crpr hold_crpr]
set groups {}
set counts {}
foreach port [lsort -dictionary [dict keys $budgets]] {
  set budget [dict get $budgets $port]
  set direction [dict get $budget direction]
  lassign [port_slack $port $direction max] setup setup_credit
  lassign [port_slack $port $direction min] hold hold_credit
  set group [port_group $::level $port]
  foreach key {max min} { if {![dict exists $budget $key]} { dict set budget $key - } }
  puts $out [format "%-20s %-8s %-7s %-10s %8s %8s %9s %9s %9s %9s" $port $group $direction [dict get $budget clock] \
    [dict get $budget max] [dict get $budget min] $setup $hold $setup_credit $hold_credit]
  set key "$group $direction"
  foreach {check slack} [list setup $setup hold $hold] {
    if {$slack eq "-"} continue
    if {![dict exists $groups $key $check] || $slack < [dict get $groups $key $check]} { dict set groups $key $check $slack }
  }
  dict set groups $key budget "[dict get $budget max] / [dict get $budget min]"
  dict incr counts $key
}

puts $out "\n== port times"
puts $out [format "%-20s %-7s %13s %14s %12s %13s" port dir setup_arrival setup_required hold_arrival hold_required]
foreach port [lsort -dictionary [dict keys $budgets]] {
  set direction [dict get $budgets $port direction]
  lassign [port_times $port $direction max] - setup_arrival setup_required
  lassign [port_times $port $direction min] - hold_arrival hold_required
  puts $out [format "%-20s %-7s %13s %14s %12s %13s" $port $direction $setup_arrival $setup_required $hold_arrival $hold_required]
}

puts $out "\n== port groups"
puts $out [format "%-16s %6s %14s %12s %12s" group ports "max / min" setup hold]
dict for {key values} $groups {
  foreach check {setup hold} { if {![dict exists $values $check]} { dict set values $check - } }
  puts $out [format "%-16s %6d %14s %12s %12s" $key [dict get $counts $key] [dict get $values budget] \
    [dict get $values setup] [dict get $values hold]]
}
close $out

puts "handoff: worst paths"
set path_format {-format full_clock_expanded -fields {slew cap input nets fanout} -digits 2}
set out [open $report_file a]
puts $out "\n== setup paths"
close $out
report_checks -path_delay max -group_path_count 5 {*}$path_format >> $report_file
set out [open $report_file a]
puts $out "\n== hold paths"
close $out
report_checks -path_delay min -group_path_count 5 {*}$path_format >> $report_file
set out [open $report_file a]
puts $out "\n== end"
close $out
puts "handoff: wrote $report_file"
