# Tile floorplan and scan checks

# Run in openroad from the project root with CHECK_DEF naming a placed tile DEF, CHECK_MODE
# naming the constraints' mode (func by default), and the make variables LEVEL, BUILD_DIR,
# KIT_DIR, PLATFORM_DIR and REPORT_DIR set.

source flow/bpc_tile/setup.tcl
set failures 0

proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Read the placed tile
read_kit {slow} [glob -nocomplain $::platform/lef/fakeram7_256x256.lef]
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $units}]
set height [expr {[$die dy] / $units}]
puts "check: [file tail $::env(CHECK_DEF)], die $width x $height um"

# Outline: 88 um wide, a rectangle near 1.5:1 that leaves the 12 um channels
check outline [expr {abs($width - 88.0) < 0.001 && $width / $height >= 1.3 && $width / $height <= 1.8}] \
  [format "%.3f x %.3f um, aspect %.2f" $width $height [expr {$width / $height}]]

# Utilization near the 52% start, counting cells and taps over the core
set cell_area 0.0
set outside 0
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  if {[string match DFF* [$master getName]]} { incr plain_flops }
  if {[string match SDFH* [$master getName]]} { lappend scan_flops $inst }
}
set core_area [expr {[$core dx] * [$core dy] / ($units * $units)}]
set utilization [expr {100.0 * $cell_area / $core_area}]
check utilization [expr {$utilization >= 50.0 && $utilization <= 56.0}] [format "%.1f%% of %.1f um2" $utilization $core_area]

# Keep-outs: every cell inside the core, and the reserved M6 tracks left out of the router's grid
check core [expr {$outside == 0}] "$outside cells outside the core"
set m6_grids {}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] ne "M6"} continue
  for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
    lappend m6_grids [lrange [$grid getGridPatternY $pattern] 0 2]
  }
}
set reserved_pitch [expr {round(0.064 * $m6_reserved_every * $units)}]
set wanted {}
for {set track 0} {$track < $m6_reserved_every - 1} {incr track} { lappend wanted [expr {round([m6_track_y $track] * $units)}] }
set offsets [lsort -integer [lmap grid $m6_grids { lindex $grid 0 }]]
set pitches [lsort -unique [lmap grid $m6_grids { lindex $grid 2 }]]
check m6_reserved [expr {$offsets eq [lsort -integer $wanted] && $pitches eq [list $reserved_pitch]}] \
  "M6 track offsets $offsets at pitch $pitches dbu, one track in $m6_reserved_every left free"

# Wires on the reserved tracks, special or routed
proc on_reserved_track {y_min y_max} {
  set pitch [expr {0.064 * $::m6_reserved_every}]
  set centre [expr {($y_min + $y_max) / 2.0 / $::units}]
  set reserved [expr {[m6_track_y [expr {$::m6_reserved_every - 1}]]}]
  set phase [expr {fmod($centre - $reserved + 100 * $pitch, $pitch)}]
  expr {$phase < 0.040 || $phase > $pitch - 0.040}
}
set blocked 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [on_reserved_track [$box yMin] [$box yMax]]} { incr blocked }
    }
  }
}

# Routed signal wires, from the DEF text, where the database gives no shapes to Tcl
set in [open $::env(CHECK_DEF)]
set text [read $in]
close $in
set nets_start [string first "\nNETS " $text]
set routes [expr {$nets_start >= 0 ? [string range $text $nets_start end] : ""}]
set above [regexp -all {\m(?:M7|M8|M9|Pad) \(} $routes]
foreach {match y} [regexp -all -inline {\mM6 \( -?\d+ (-?\d+)(?: \d+)? \) \( -?\d+ \*} $routes] {
  if {[on_reserved_track $y $y]} { incr blocked }
}
check m6_free [expr {$blocked == 0}] "$blocked M6 shapes on reserved tracks"

# Routing layers: signals up to M6, supply pins on M6
set top_signal [lindex [split $signal_layers -] 1]
check routing_layers [expr {$top_signal eq "M6" && $above == 0}] "signal layers $signal_layers, $above shapes above M6"
set supply_layers {}
foreach name {VDD_EV VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { lappend supply_layers "$name:none"; continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { lappend supply_layers "$name:[[$box getTechLayer] getName]" }
  }
}
set supply_layers [lsort -unique $supply_layers]
check supply_pins [expr {$supply_layers eq {VDD_EV:M6 VSS:M6}}] "supply pins $supply_layers"

# Pin sides: instructions on the top edge on M3 and M5, the rest at the spine corner of the left edge
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} { return {} }
  set box [lindex [$pin getBoxes] 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD_EV VSS}} continue
  set box [pin_box $name]
  if {$box eq ""} { lappend wrong "$name:unplaced"; continue }
  lassign $box layer x1 y1 x2 y2
  if {[string match instr* $name]} {
    if {$y2 != [$die yMax] || $layer ni {M3 M5}} { lappend wrong "$name:$layer" }
  } else {
    if {$x1 != [$die xMin] || $layer ne "M4" || $y2 > [$die yMin] + 20 * $units} { lappend wrong "$name:$layer" }
  }
}
check pin_sides [expr {![llength $wrong]}] "[llength $wrong] misplaced pins [lrange $wrong 0 5]"

# Instruction pins in SRAM bit order, each slice rising left to right under its macro
set slot_pitch 96
set slot_bits [expr {[llength [get_ports {instr[*]}]] / 8}]
set sram_bits 256
set disorder 0
set previous {}
for {set bit 0} {$bit < 8 * $slot_bits} {incr bit} {
  set word_bit [expr {($bit / $slot_bits) * $slot_pitch + $bit % $slot_bits}]
  lappend order([expr {$word_bit / $sram_bits}]) [list [expr {$word_bit % $sram_bits}] $bit]
}
foreach slice [lsort [array names order]] {
  set last -1
  foreach entry [lsort -integer -index 0 $order($slice)] {
    set box [pin_box "instr\[[lindex $entry 1]\]"]
    if {$box eq ""} { incr disorder; continue }
    set x [lindex $box 1]
    if {$x <= $last || $x < $slice * [$die dx] / 3 || $x > ($slice + 1) * [$die dx] / 3} { incr disorder }
    set last $x
  }
}
check pin_order [expr {$disorder == 0}] "$disorder instruction pins out of SRAM bit order"

# Scan: every flop a scan flop, on one of the two chains from scan_in[c] to scan_out[c]
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
# Net behind a tree of buffers and inverter pairs; a net seen through an odd number of inverters
# stands for no source
proc buffered_source {net} {
  set inverted 0
  set inst [driver_inst $net]
  while {$inst ne "" && [regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
    if {$kind eq "INV"} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
    set inst [driver_inst $net]
  }
  expr {$inverted ? "" : $net}
}

check scan_flops [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, $plain_flops plain flops"
set on_chain {}
set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  set in [$block findBTerm "scan_in\[$chain\]"]
  if {$out eq "NULL" || $in eq "NULL" || [$out getNet] eq "NULL" || [$in getNet] eq "NULL"} { lappend broken "$chain:ports"; continue }
  set start [$in getNet]
  set net [$out getNet]
  set length 0
  set traced 0
  while {$net ne $start} {
    set net [buffered_source $net]
    if {$net eq $start} break
    set inst [driver_inst $net]
    if {$inst eq "" || ![string match SDFH* [[$inst getMaster] getName]]} { lappend broken "$chain:[$net getName]"; break }
    if {[dict exists $on_chain [$inst getName]]} { lappend broken "$chain:loop"; break }
    dict set on_chain [$inst getName] $chain
    if {[buffered_source [[$inst findITerm SE] getNet]] ne [[$block findBTerm scan_en] getNet]} { lappend broken "$chain:[$inst getName]:SE" }
    incr length
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} { lappend broken "$chain:[$inst getName]:SI"; break }
  }
  lappend lengths $length
}
set unchained [expr {[llength $scan_flops] - [dict size $on_chain]}]
check scan_chains [expr {![llength $broken] && $unchained == 0 && [llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "chain lengths $lengths, $unchained flops on no chain, breaks [lrange $broken 0 3]"

# Supplies: every supply pin of every cell on VDD_EV or VSS
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD_EV VSS}} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
check supplies [expr {![llength $loose]}] "[llength $loose] supply pins off VDD_EV and VSS [lrange $loose 0 3]"

# Macros: placed and fixed inside the core, upright or mirrored, apart from each other
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$inst getOrient] ni {R0 MX MY R180}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal [$inst getName]
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} continue
    if {[[$first getBBox] overlaps [$second getBBox]]} { lappend illegal "[$first getName]+[$second getName]" }
  }
}
check macros [expr {![llength $illegal]}] "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 3]"

# Constraints of the mode: every name in them matches, and every endpoint is constrained
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [format {
    set found [::checked_%1$s {*}$args]
    if {![llength $found]} { lappend ::unmatched "%1$s $args" }
    return $found
  } $command]
}
read_sdc constraints/${level}_$mode.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ""
  rename ::checked_$command ::$command
}
check sdc_matches [expr {![llength $::unmatched]}] "$mode: [llength $::unmatched] queries match nothing [lrange $::unmatched 0 3]"

# A clock gate whose test enable is held at 1 passes no clock edge in OpenSTA, which would leave
# every gated flop unclocked in shift mode, so the scan enable is freed there before the check.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }
set problems ""
sta::with_output_to_variable problems {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks -multiple_clock
}
set problems [string trim $problems]
check constrained [expr {$problems eq ""}] "$mode: [expr {$problems eq "" ? "no unconstrained endpoint, unclocked register or loop" : [lindex [split $problems \n] 0]}]"

puts "check: $failures failed"
exit [expr {$failures > 0}]
