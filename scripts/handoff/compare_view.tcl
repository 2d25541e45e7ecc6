# Port timing of a hand-off view against the layout's

set views $::env(COMPARE_VIEWS)
set level $::env(COMPARE_LEVEL)
set corner $::env(COMPARE_CORNER)
set liberty $::env(COMPARE_LIBERTY)
set sdc $::env(COMPARE_SDC)
set report_file $::env(COMPARE_TIMING_REPORT)
set out_file $::env(COMPARE_REPORT)
set work $::env(COMPARE_WORK)
set tag [dict get {slow SS fast FF typical TT} $corner]
set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/wrapper.tcl
puts "compare: $level view [file tail $liberty] against $report_file"

proc stop {message} {
  puts "compare: FAIL, $message"
  exit 1
}

foreach file [list $views/$level.v $views/$level.lef $liberty $sdc $report_file] {
  if {![file exists $file]} { stop "$file is missing" }
}

# Layout's slacks, reference arrivals and port times from the hand-off timing report
set lines [report_lines $report_file]
set references [report_references $report_file $lines]
set layout {}
foreach line [report_section $report_file $lines ports] {
  if {[llength $line] != 10} { stop "unread line in section ports of $report_file: $line" }
  lassign $line port group direction clock max min setup hold setup_credit hold_credit
  dict set layout $port [list $group $direction $setup $hold $setup_credit $hold_credit]
}
set times {}
foreach line [report_section $report_file $lines {port times}] {
  if {[llength $line] != 6} { stop "unread line in section port times of $report_file: $line" }
  lassign $line port direction setup_arrival setup_required hold_arrival hold_required
  dict set times $port [list $setup_arrival $setup_required $hold_arrival $hold_required]
}
dict for {port values} $layout {
  if {![dict exists $times $port]} { stop "$report_file gives no port times of $port" }
}

# Read the abstract, the view and a wrapper around it
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $views/$level.lef
foreach kit_lib [glob $::env(KIT_DIR)/lib/asap7sc7p5t_INVBUF_LVT_${tag}_*.lib] { read_liberty $kit_lib }
read_liberty $liberty
set model [lindex [get_lib_cells */$level] 0]
if {$model eq ""} { stop "$liberty has no cell $level" }
link_wrapper [netlist_ports $views/$level.v $level] $level $work/${level}_[file rootname [file tail $liberty]]_wrapper.v
lassign [apply_block_sdc $sdc $references] applied left_out
puts "compare: $applied constraints applied from $sdc"

# Slack and time at the port of every timed port and check: an output's arrival, an input's
# required time
proc view_times {layout} {
  set found {}
  dict for {port values} $layout {
    set direction [lindex $values 1]
    foreach {check delay} {setup max hold min} {
      lassign [port_times $port $direction $delay] slack arrival required
      dict set found $port $check [list $slack [expr {$direction eq "input" ? $required : $arrival}]]
    }
  }
  return $found
}

# Time the view twice: with the block's derates on the model's delays, as on every cell of the
# chip, and with the model's delays as written
set derated [view_times $layout]
set_timing_derate -cell_delay -early 1.0 $model
set_timing_derate -cell_delay -late 1.0 $model
set written [view_times $layout]

# Compare each port. A difference is the view's slack less the layout's, so a positive one is
# optimistic.
set rows {}
set worst {}
set counts {}
dict for {port values} $layout {
  lassign $values group direction setup hold setup_credit hold_credit
  lassign [dict get $times $port] setup_arrival setup_required hold_arrival hold_required
  foreach {check slack credit layout_arrival layout_required} [list \
      setup $setup $setup_credit $setup_arrival $setup_required hold $hold $hold_credit $hold_arrival $hold_required] {
    lassign [dict get $derated $port $check] view_slack view_time
    lassign [dict get $written $port $check] written_slack written_time
    if {$slack eq "-" || $view_slack eq "-"} {
      if {$slack ne $view_slack} { stop "$port $check: $slack ps in the layout and $view_slack ps in the view" }
      continue
    }
    set layout_time [expr {$direction eq "input" ? $layout_required : $layout_arrival}]
    set difference [format %.2f [expr {$view_slack - $slack}]]
    set written_difference [format %.2f [expr {$written_slack - $slack}]]
    lappend rows [list $port $group $direction $check $slack $credit $layout_time \
      $view_time $view_slack $difference $written_time $written_slack $written_difference]
    set key "$group $direction $check"
    dict incr counts $key
    foreach {reading value} [list derated $difference written $written_difference] {
      foreach {side better} {low < high >} {
        if {![dict exists $worst $key $reading $side] || [expr "$value $better [lindex [dict get $worst $key $reading $side] 0]"]} {
          dict set worst $key $reading $side [list $value $port]
        }
      }
    }
  }
}
if {![llength $rows]} { stop "no port compared" }

# Write the report
set out [open $out_file w]
puts $out "Port timing of [file tail $liberty] against the layout, $corner corner"
puts $out "view $liberty, constraints $sdc"
puts $out "layout $report_file"
puts $out "times in ps at the port: an output's arrival, an input's required time; a difference is the
view's slack less the layout's, positive where the view is optimistic; crpr is the clock
reconvergence credit of the layout's path, which the view cannot take; the view is timed with
the block's derates on its delays (derated) and with its delays as written (written)"

puts $out "\n== summary"
puts $out [format "%-20s %6s %-8s %10s %-20s %10s %-20s" group ports reading lowest at highest at]
set highest {}
dict for {key readings} $worst {
  dict for {reading sides} $readings {
    lassign [dict get $sides low] low low_port
    lassign [dict get $sides high] high high_port
    puts $out [format "%-20s %6d %-8s %10.2f %-20s %10.2f %-20s" $key [dict get $counts $key] $reading $low $low_port $high $high_port]
    if {![dict exists $highest $reading] || $high > [lindex [dict get $highest $reading] 0]} {
      dict set highest $reading [list $high "$high_port [lindex $key end]"]
    }
  }
}
dict for {reading values} $highest {
  puts $out [format "worst difference %s %+.2f ps (%s)" $reading {*}$values]
}

puts $out "\n== ports"
set columns "%-20s %-6s %-7s %-6s %9s %7s %12s %12s %9s %10s %12s %9s %10s"
puts $out [format $columns port group dir check slack crpr layout_time derated_time derated_slack difference written_time written_slack difference]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $out [format $columns {*}$row]
}
puts $out "\n== end"
close $out
dict for {reading values} $highest {
  puts [format "compare: worst difference %s %+.2f ps (%s)" $reading {*}$values]
}
puts "compare: [llength $rows] port checks, report $out_file"
