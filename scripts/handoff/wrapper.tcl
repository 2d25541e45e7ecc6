# Port timing and the chip wrapper of the hand-off views
#
# The script that sources this file gives a proc stop, which reports a message and exits.

# Slack of the worst path through a port, with its arrival and required time at the port, in ps,
# or "-" for all three where none is timed. An input's times are taken where the outside launches
# it, at its input delay and ahead of its driving cell: the arrival there, and the latest (setup)
# or earliest (hold) time that the block allows there, which is the arrival plus or less the slack.
proc port_times {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
  if {![llength $ends]} { return {- - -} }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  if {$direction eq "input"} {
    # Read the launch from the path report, because timers differ in where they start such a path
    sta::with_output_to_variable report [list report_checks -from [get_ports $port] -path_delay $delay -format full -digits 3]
    if {![regexp {\S+\s+(-?[0-9.]+)\s+[v^]\s+input external delay} $report -> arrival]} {
      stop "no input external delay in the path from $port"
    }
    set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
  } else {
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set required [sta::time_sta_ui [$end data_required_time]]
  }
  lmap value [list $slack $arrival $required] { format %.2f $value }
}

# Ports of the netlist's top module, each bit with its direction
proc netlist_ports {netlist level} {
  set text [open $netlist]
  set inside 0
  set ports {}
  while {[gets $text line] >= 0} {
    if {!$inside} {
      set inside [regexp "^\\s*module $level\\s*\\(" $line]
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction range high low name]} {
      if {$range eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { dict set ports "$name\[$bit\]" $direction }
      }
    } elseif {[dict size $ports] && [string trim $line] ne ""} {
      break
    }
  }
  close $text
  if {![dict size $ports]} { stop "no port of module $level in $netlist" }
  return $ports
}

# Lines of a hand-off timing report, and one section of them
proc report_lines {report_file} {
  if {![file exists $report_file]} { stop "$report_file is missing" }
  set text [open $report_file]
  set lines [split [read $text] \n]
  close $text
  return $lines
}

proc report_section {report_file lines name} {
  set start [lsearch -exact $lines "== $name"]
  if {$start < 0} { stop "$report_file has no section $name" }
  set found {}
  foreach line [lrange $lines [expr {$start + 2}] end] {
    if {[string match "== *" $line] || $line eq ""} break
    lappend found $line
  }
  if {![llength $found]} { stop "section $name of $report_file is empty" }
  return $found
}

# Early and late arrival and reference pin of each clock, from the report's clocks section
proc report_references {report_file lines} {
  set references {}
  foreach line [report_section $report_file $lines clocks] {
    lassign $line clock period early late pin
    if {$early ne "-"} { dict set references $clock [list $early $late $pin] }
  }
  return $references
}

# Write and link a wrapper with the block as one Liberty cell, its ports wired straight out
proc link_wrapper {ports level wrapper} {
  set buses {}
  set scalars {}
  set bus_direction {}
  dict for {name direction} $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set bus_direction $bus $direction
    } else {
      dict set scalars $name $direction
    }
  }
  set out [open $wrapper w]
  set names [concat [dict keys $scalars] [dict keys $buses]]
  puts $out "module ${level}_wrapper ([join $names {, }]);"
  dict for {name direction} $scalars { puts $out "  $direction $name;" }
  dict for {bus bits} $buses {
    puts $out "  [dict get $bus_direction $bus] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
  }
  puts $out "  $level u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design ${level}_wrapper
}

# Apply the block's constraints at the wrapper ports; returns the number of lines applied and
# the commands left out with their counts
#
# A budget counts from the clock's arrival at a reference register inside the block, which the
# wrapper cannot see, so the reference is dropped and its arrival from the hand-off report is
# added to the delay: the late one where the outside launches (input -max, output -min) and the
# early one where it captures. Lines that name the block's inner pins, cells or library cells
# are left out, because the timing model holds them.
proc apply_block_sdc {sdc references} {
  set text [open $sdc]
  set commands [split [string map [list "\\\n" " "] [read $text]] \n]
  close $text
  set applied 0
  set left_out {}
  foreach line $commands {
    if {[regexp {^\s*(#|$)} $line] || [string match current_design* $line]} continue
    if {[regexp {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{(\S+)\}\]\s+(-min|-max)(.*)$} $line -> direction value clock side rest]} {
      if {[regexp {^(.*)-reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $rest -> before pin after]} {
        if {![dict exists $references $clock]} { stop "the timing report gives no reference arrival of $clock" }
        lassign [dict get $references $clock] early late
        set launch [expr {($direction eq "input") == ($side eq "-max")}]
        set arrival [expr {$launch ? $late : $early}]
        set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        set rest "$before$after"
      }
      set line "set_${direction}_delay $value -clock \[get_clocks {$clock}\] $side $rest"
    } elseif {[regexp {get_(pins|cells|nets|lib_cells)} $line]} {
      dict incr left_out [lindex [split [string trim $line]] 0]
      continue
    }
    if {[catch {uplevel #0 $line} message]} { stop "SDC line not applied: $line: $message" }
    incr applied
  }
  list $applied $left_out
}
