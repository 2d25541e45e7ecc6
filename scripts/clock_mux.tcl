# Clock mux duty-cycle distortion

set corner $::env(CLOCK_MUX_CORNER)
set mode $::env(CLOCK_MUX_MODE)
set tag [dict get {slow SS fast FF} $corner]
set database $::env(CLOCK_MUX_DATABASE)
set spef $::env(CLOCK_MUX_SPEF)
set sdc constraints/bpc_cluster_${mode}.sdc
puts "clock-mux: $corner corner, $mode mode, from $database, $spef and $sdc"

# The mux cell passes the clock through an AND-OR whose rise and fall delays must stay within
# 5 ps of each other, under 1% of the grade's core period. The sign-off's pulse-width check
# covers the rest of the tree.
set master AO22x2_ASAP7_75t_L
set limit 5.0
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "clock-mux: FAIL, $text"
}

# Check each mux cell and its master, and report the select inverter beside it
read_db $database
set wrappers {u_core_clk_mux u_ring_clk_mux}
foreach wrapper $wrappers {
  set inverter [[ord::get_db_block] findInst $wrapper.u_select_inv]
  if {$inverter ne "NULL"} {
    puts "clock-mux: $wrapper.u_select_inv is [[$inverter getMaster] getName], for information"
  } else {
    puts "clock-mux: $wrapper.u_select_inv not found, for information"
  }
  set cell [[ord::get_db_block] findInst $wrapper.u_mux]
  if {$cell eq "NULL"} {
    fail "$wrapper.u_mux not found"
  } elseif {[set ref [[$cell getMaster] getName]] ne $master} {
    fail "$wrapper.u_mux is $ref, not $master"
  } else {
    puts "clock-mux: $wrapper.u_mux is $ref"
  }
}

# Refuse parasitics that are older than the database
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
  fail "$spef is missing or older than $database"
  exit 1
}

# Load one corner's views and the extracted wires
foreach lib [glob $::env(KIT_DIR)/lib/asap7sc7p5t_*_{LVT,SLVT}_${tag}_*.lib] { read_liberty $lib }
read_liberty $::env(KIT_DIR)/lib/fakeram7_256x256.lib
read_liberty $::env(TILE_VIEW_DIR)/bpc_tile_${corner}.lib
read_spef $spef

# Read the constraints on the extracted tree, since the port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Late arrival or slew of a pin, or an empty string where the pin has none
proc figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

# Arrivals and slews of a pin on both edges, in a dict, or an empty dict when one is missing
proc edges {pin} {
  set figures {}
  foreach {key property} {rise arrival_max_rise fall arrival_max_fall slew_rise slew_max_rise slew_fall slew_max_fall} {
    set value [figure $pin $property]
    if {$value eq ""} { return {} }
    dict set figures $key $value
  }
  return $figures
}

proc clock_names {pin} {
  lsort [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# Collect the clock pins of the cluster's flops, tiles and SRAMs left out
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && ![get_property $cell is_memory]} { dict set flop_pins [get_full_name $pin] 1 }
}

# Walk the tree below a pin through buffers, inverters and clock gates. Return the flop clock pins
# that it reaches, each with the count of inverters on the way, and the other loads by master.
proc tree_loads {root} {
  global flop_pins
  set flops {}
  set others {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item driver inversions
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set name [get_full_name $load]
      if {[dict exists $flop_pins $name]} {
        lappend flops [list $load $inversions]
        continue
      }
      set cell [get_cells -of_objects $load]
      set inverter [get_property $cell is_inverter]
      if {!$inverter && ![get_property $cell is_buffer] && ![get_property $cell is_clock_gate]} {
        dict incr others [get_property $cell ref_name]
        continue
      }
      set next [expr {$inversions + $inverter}]
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        lappend queue [list $output $next]
      }
    }
  }
  list $flops $others
}

if {$mode eq "shift"} {
  set arc B1
  set clocks {clk_scan clk_scan}
} else {
  set arc A1
  set clocks {clk_core clk_ring}
}
puts [format "clock-mux: limit %.1f ps on |rise - fall| of each mux cell, %.1f%% of the %d ps core period" \
  $limit [expr {100.0 * $limit / $::core_period}] $::core_period]

set measured 0
foreach wrapper $wrappers clock $clocks {
  set name $wrapper.u_mux
  if {[get_cells -quiet $name] eq ""} continue

  # Find the clock at the mux input and output
  set input [get_pins -quiet $name/$arc]
  set output [get_pins -quiet $name/Y]
  if {$input eq "" || $output eq ""} {
    fail "$name has no pin $arc or Y"
    continue
  }
  foreach pin [list $input $output] {
    set clocks [clock_names $pin]
    if {$clocks ne $clock} { fail "[get_full_name $pin] carries clocks {$clocks}, not $clock" }
  }
  set at_input [edges $input]
  set at_output [edges $output]
  if {$at_input eq "" || $at_output eq ""} {
    fail "$name has no clock arrival or slew at $arc or Y"
    continue
  }

  # Delay through the cell on each edge, from the late arrivals
  set rise [expr {[dict get $at_output rise] - [dict get $at_input rise]}]
  set fall [expr {[dict get $at_output fall] - [dict get $at_input fall]}]
  set dcd [expr {$rise - $fall}]
  set net [get_nets -quiet -of_objects $output]
  set load [expr {$net eq "" ? "" : [get_property $net capacitance]}]
  if {![string is double -strict $load]} {
    fail "$name has no load capacitance on Y"
    continue
  }
  puts [format "clock-mux: %s %s %s %s->Y rise %.2f ps, fall %.2f ps, DCD (rise - fall) %+.2f ps, input slew %.1f/%.1f ps, output slew %.1f/%.1f ps, load %.3f fF (pins %.3f, wire %.3f)" \
    $corner $mode $name $arc $rise $fall $dcd \
    [dict get $at_input slew_rise] [dict get $at_input slew_fall] \
    [dict get $at_output slew_rise] [dict get $at_output slew_fall] \
    $load [get_property $net pin_capacitance] [get_property $net wire_capacitance]]
  incr measured
  if {abs($dcd) > $limit} {
    fail [format "%s DCD %+.2f ps at the %s corner in %s exceeds %.1f ps" $name $dcd $corner $mode $limit]
  }

  # Report the high-phase change from the clock port to the tree's flops, for information. A flop
  # behind an odd count of inverters takes its high phase from the port's low phase.
  set port [get_ports -quiet $clock]
  set at_port [expr {$port eq "" ? {} : [edges $port]}]
  if {$at_port eq ""} {
    fail "no clock arrival at the port $clock"
    continue
  }
  set high [expr {[dict get $at_port fall] - [dict get $at_port rise]}]
  lassign [tree_loads $output] flops others
  set changes {}
  set inverted 0
  set missing 0
  foreach entry $flops {
    lassign $entry pin inversions
    set at_flop [edges $pin]
    if {$at_flop eq ""} {
      incr missing
      continue
    }
    set phase [expr {[dict get $at_flop fall] - [dict get $at_flop rise]}]
    if {$inversions % 2} {
      set phase [expr {-$phase}]
      incr inverted
    }
    lappend changes [expr {$phase - $high}]
  }
  if {$missing > 0 || [llength $changes] == 0} {
    fail "$wrapper tree: $missing of [llength $flops] flops have no clock arrival"
    continue
  }
  set sorted [lsort -real $changes]
  puts [format "clock-mux: %s %s %s tree: %d flops (%d inverted), high phase at the port %.1f ps, change to the flops mean %+.2f ps (%+.2f to %+.2f), for information" \
    $corner $mode $wrapper [llength $changes] $inverted $high \
    [expr {[tcl::mathop::+ {*}$changes] / [llength $changes]}] [lindex $sorted 0] [lindex $sorted end]]
  if {[dict size $others] > 0} {
    puts "clock-mux: $wrapper tree also clocks [join [lmap {ref count} $others {string cat "$count $ref"}] {, }]"
  }
}

if {[llength $failures] > 0 || $measured != 2} {
  puts "clock-mux: FAIL, $corner $mode: [llength $failures] failure(s), $measured of 2 mux cells measured"
  exit 1
}
puts "clock-mux: PASS, $corner $mode: both mux cells are $master within $limit ps"
