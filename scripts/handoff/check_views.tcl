# Port timing of the hand-off views in a chip wrapper

set views $::env(CHECK_VIEWS)
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set report_file $::env(CHECK_TIMING_REPORT)
set judged_groups $::env(CHECK_GROUPS)
set tag [dict get {slow SS fast FF typical TT} $corner]
set platform $::env(PLATFORM_DIR)
set failures 0
source [file dirname [info script]]/wrapper.tcl
puts "views: $level, mode $mode, $corner corner, from $views"

proc fail {message} {
  puts "views: FAIL, $message"
  incr ::failures
}

proc stop {message} {
  puts "views: FAIL, $message"
  exit 1
}

# Read a view, refusing one that is missing
proc view {name} {
  set path $::views/$name
  if {![file exists $path]} { stop "$path is missing" }
  return $path
}

# Read the views: LEF, Liberty and netlist
set netlist [view $level.v]
set lef [view $level.lef]
set liberty [view ${level}_$corner.lib]
set sdc [view ${level}_$mode.sdc]
if {![file exists $report_file]} { stop "$report_file is missing" }

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef
foreach kit_lib [glob $::env(KIT_DIR)/lib/asap7sc7p5t_INVBUF_LVT_${tag}_*.lib] { read_liberty $kit_lib }
read_liberty $liberty
set ports [netlist_ports $netlist $level]
puts "views: netlist $netlist, [dict size $ports] port bits"

# Compare the ports of the netlist, the LEF and the Liberty
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { stop "$lef has no macro $level" }
set lef_ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
}
set model [lindex [get_lib_cells */$level] 0]
if {$model eq ""} { stop "$liberty has no cell $level" }
set model_name [get_full_name $model]
set lib_ports {}
foreach pin [get_lib_pins $model_name/*] {
  set name [get_full_name $pin]
  if {[$pin is_bus]} continue
  dict set lib_ports $name [get_property $pin direction]
}
foreach {view_name view_ports} [list LEF $lef_ports Liberty $lib_ports] {
  dict for {name direction} $ports {
    if {![dict exists $view_ports $name]} {
      fail "$view_name has no port $name of the netlist"
    } elseif {[dict get $view_ports $name] ne $direction} {
      fail "$name is $direction in the netlist and [dict get $view_ports $name] in the $view_name"
    }
  }
  foreach name [dict keys $view_ports] {
    if {![dict exists $ports $name]} { fail "$view_name port $name is not in the netlist" }
  }
}
if {$failures} { stop "$failures port differences between the views" }
puts "views: netlist, LEF and Liberty agree on [dict size $ports] ports"

# Write a wrapper with the block as one Liberty cell
link_wrapper $ports $level $work/${level}_wrapper.v

# Reference arrivals and port slacks from the hand-off timing report
set lines [report_lines $report_file]
set references [report_references $report_file $lines]
set expected {}
foreach line [report_section $report_file $lines ports] {
  if {[llength $line] != 10} { stop "unread line in section ports of $report_file: $line" }
  lassign $line port group direction clock max min setup hold setup_credit hold_credit
  dict set expected $port [list $group $direction $clock $setup $hold $setup_credit $hold_credit]
}

# Apply the block's constraints at the wrapper ports
lassign [apply_block_sdc $sdc $references] applied left_out
puts "views: $applied constraints applied from $sdc, left out: [expr {[dict size $left_out] ? $left_out : {none}}]"

# Largest insertion delay of a clock pin in the model (its max_clock_tree_path arcs), in ps
proc clock_insertion {liberty clock_pin} {
  set text [open $liberty]
  set lines [split [read $text] \n]
  close $text
  set inside 0
  set found {}
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      if {$inside && [llength $found]} break
      set inside [expr {$name eq $clock_pin}]
      set tree 0
      continue
    }
    if {!$inside} continue
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} { set tree [expr {$type eq "max_clock_tree_path"}] }
    if {$tree && [regexp {values\s*\(\s*"([^"]+)"} $line -> numbers]} {
      foreach number [split $numbers ,] { lappend found [string trim $number] }
    }
  }
  if {![llength $found]} { stop "$liberty gives clock pin $clock_pin no max_clock_tree_path" }
  tcl::mathfunc::max {*}$found
}

# Worst slack of the paths through a wrapper port and its tolerance, in ps, or "-" where none
# is timed. The tolerance is the sign-off's for a Liberty figure, 1% or 0.5 ps, taken of the
# largest model figure that the path rests on: its clock-to-output time at an output; at an
# input, its setup or hold time or the clock pin's insertion delay, whichever is larger,
# because the setup and hold times are the difference of the block's data delay and that
# insertion, and the wrapper's clock reaches the model's clock pin through the driving cell
# into the pin's lumped capacitance, where the layout's drives the routed clock net.
proc port_slack {port direction delay insertion} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
  if {![llength $ends]} { return {- -} }
  set end [lindex $ends 0]
  set figure [expr {$direction eq "input" ? max(abs([sta::time_sta_ui [$end margin]]), $insertion)
                                          : abs([sta::time_sta_ui [$end data_arrival_time]])}]
  list [format %.2f [sta::time_sta_ui [$end slack]]] [format %.2f [expr {max(0.5, 0.01 * $figure)}]]
}

# The model has one clock pin and no clock tree, and one clock-to-output arc for both early
# and late paths. So a wrapper path takes no clock reconvergence credit, where the layout's
# path between a register and the reference register of its budget takes the credit of the
# tree that the two share; the hand-off report gives that credit for each port. The view
# passes where no port slack at the wrapper is above the report's by more than the tolerance
# (the view is never optimistic) and none is below it by more than the credit and the
# tolerance (it is pessimistic by no more than what the model cannot hold).

# Find the model's clock insertion of every clock that the report names
set insertions {}
dict for {port values} $expected {
  set clock [lindex $values 2]
  if {![dict exists $insertions $clock]} { dict set insertions $clock [clock_insertion $liberty $clock] }
}

# Slack and tolerance of every port and check at the wrapper
proc wrapper_slacks {expected insertions} {
  set found {}
  dict for {port values} $expected {
    lassign $values group direction clock
    foreach {check delay} {setup max hold min} {
      dict set found $port $check [port_slack $port $direction $delay [dict get $insertions $clock]]
    }
  }
  return $found
}

# Time the wrapper with the block's derates on the model too, as an integrator's timer applies
# them to every cell, and judge that reading, because the model's clock-to-output arcs carry no
# on-chip variation derate. The reading with the model's delays as written is only reported, to
# show what a timer that leaves them as written would see.
puts "views: timing the wrapper with the derates of $sdc on the model"
set derated [wrapper_slacks $expected $insertions]
puts "views: timing the wrapper again with the model's delays as written"
set_timing_derate -cell_delay -early 1.0 [get_lib_cells $model_name]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells $model_name]
set written [wrapper_slacks $expected $insertions]

# Range of a list of differences, in ps
proc span {values} {
  format "%+.2f to %+.2f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Compare the link and ring ports with the hand-off timing report
set table [open $work/${level}_${mode}_$corner.ports w]
set columns "%-20s %-6s %-7s %-5s %9s %6s %9s %8s %7s %6s %9s %8s"
puts $table [format $columns port group dir check report crpr derated diff limit room written diff]
set compared 0
set spread {}
set beyond {}
set pessimism_room {}
set optimism_room {}
set written_spread {}
set over {}
set worst 0.0
set worst_at none
set written_worst 0.0
set written_worst_at none
dict for {port values} $expected {
  lassign $values group direction clock setup hold setup_credit hold_credit
  set judged [expr {$group in $judged_groups}]
  foreach {check report credit} [list setup $setup $setup_credit hold $hold $hold_credit] {
    lassign [dict get $derated $port $check] model_slack limit
    set written_slack [lindex [dict get $written $port $check] 0]
    if {$report eq "-" || $model_slack eq "-"} {
      puts $table [format $columns $port $group $direction $check $report - $model_slack - - - $written_slack -]
      if {$judged && $report ne $model_slack} { fail "$port $check: $report ps in the hand-off report and $model_slack ps at the wrapper" }
      continue
    }
    if {![string is double -strict $credit]} { stop "$port $check: unread reconvergence credit '$credit' in $report_file" }
    set difference [expr {$model_slack - $report}]
    set written_difference [expr {$written_slack - $report}]
    set room [expr {min($limit - $difference, $difference + $credit + $limit)}]
    puts $table [format $columns $port $group $direction $check $report $credit $model_slack \
      [format %.2f $difference] $limit [format %.2f $room] $written_slack [format %.2f $written_difference]]
    if {!$judged} continue
    incr compared
    if {abs($difference) > abs($worst)} { set worst $difference; set worst_at "$port $check" }
    set key "$group $direction $check"
    dict lappend spread $key $difference
    dict lappend beyond $key [expr {$difference + $credit}]
    dict lappend pessimism_room $key [expr {$difference + $credit + $limit}]
    dict lappend optimism_room $key [expr {$limit - $difference}]
    dict lappend written_spread $key $written_difference
    if {abs($written_difference) > abs($written_worst)} { set written_worst $written_difference; set written_worst_at "$port $check" }
    if {![dict exists $over $key]} { dict set over $key 0 }
    if {$difference > $limit} {
      dict incr over $key
      fail [format "%s %s: %.2f ps at the wrapper, %.2f ps in the hand-off report, %+.2f ps, optimistic by over %.2f ps" \
        $port $check $model_slack $report $difference $limit]
    } elseif {$difference < -($credit + $limit)} {
      dict incr over $key
      fail [format "%s %s: %.2f ps at the wrapper, %.2f ps in the hand-off report, %+.2f ps, pessimistic by over %.2f ps of reconvergence credit and %.2f ps" \
        $port $check $model_slack $report $difference $credit $limit]
    }
  }
}
close $table
if {!$compared} { stop "no port slack compared" }

# Summarize each group, the judged reading first
dict for {key differences} $spread {
  puts [format "views: %-20s %3d ports, derated, wrapper minus report %s, plus credit %s, limits %.2f ps (pessimistic) and %.2f ps (optimistic) away at the nearest, %d over the limit" \
    $key [llength $differences] [span $differences] [span [dict get $beyond $key]] \
    [tcl::mathfunc::min {*}[dict get $pessimism_room $key]] [tcl::mathfunc::min {*}[dict get $optimism_room $key]] [dict get $over $key]]
  puts [format "views: %-20s %3d ports, as written, wrapper minus report %s, not judged" \
    $key [llength $differences] [span [dict get $written_spread $key]]]
}
puts [format "views: %d port slacks compared, largest difference %.2f ps (%s), as written %.2f ps (%s)" \
  $compared $worst $worst_at $written_worst $written_worst_at]
if {$failures} {
  puts "views: FAIL, $failures differences at $level $mode $corner"
  exit 1
}
puts "views: PASS, $level $mode at the $corner corner"
