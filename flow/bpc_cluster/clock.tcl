# Cluster clocks

# Take every SRAM clock pin off its net, so that the tree builder leaves the SRAMs out.
# Returns {sram net} pairs.
proc detach_sram_clocks {} {
  set detached {}
  foreach sram [srams] {
    set pin [$sram findITerm clk]
    lappend detached [$sram getName] [[$pin getNet] getName]
    $pin disconnect
  }
  puts "clock: [llength [srams]] SRAM clock pins taken off the tree"
  return $detached
}

# Driver cell of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Does the net hang on the tree of the given root cell through buffers alone?
proc buffered_from {root net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return 0 }
    if {$driver eq $root} { return 1 }
    if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
}

# Clock arrival at a pin at the slow corner, in ps
proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Buffers of a built tree that its root reaches through buffers alone
proc tree_buffers {root} {
  set found {}
  set nets [list [output_net $root]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend found $inst
      lappend nets [output_net $inst]
    }
  }
  return $found
}

# Band and strip places of an SRAM's clock buffers, at the macro's pin edge
proc sram_clock_places {sram height} {
  set pin [[$sram findITerm clk] getBBox]
  set macro [$sram getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$pin yMin] > ([$macro yMin] + [$macro yMax]) / 2} {
    return [list $x [expr {[$macro yMin] - [dbu 3.0]}] [expr {[$macro yMax] + [dbu 2.5]}]]
  }
  list $x [expr {[$macro yMax] + [dbu 3.0]}] [expr {[$macro yMin] - [dbu 2.5] - $height}]
}

# Make a buffer at a place, driven by a net, and return its output net
proc add_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master ${name}_buffer]
  $cell setLocation [expr {$x - [$master getWidth] / 2}] $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [output_iterm $cell] connect $net
  return $net
}

# Hang every SRAM on the register tree
#
# Each SRAM gets two buffers of its own: one in the band at the macro's pin edge and one in
# the strip beyond the macro's far end, next to the clock pin. The net between them crosses
# the macro on the upper layers, so the long wire drives a buffer input rather than the 25 fF
# clock pin. A group buffer in the band feeds the three SRAMs of a tile, and takes its clock
# from the tree net whose arrival, plus the delay of the SRAM branch, comes nearest to the
# mean arrival at the registers less the lead, each um of distance counting the given cost in
# ps. Clocking the SRAMs that much ahead of the registers eases hold at their address and
# control pins.
proc attach_sram_clocks {detached buffer ndr lead branch cost} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  estimate_parasitics -placement

  # Group the SRAMs by tile
  set groups {}
  foreach {name root} $detached {
    set sram [$block findInst $name]
    dict lappend groups [tile_index $sram] $sram
    set roots([tile_index $sram]) $root
  }

  dict for {tile members} $groups {
    set tree [net_driver [$block findNet $roots($tile)]]
    if {![info exists targets($tree)]} {
      set buffers($tree) [tree_buffers $tree]
      set arrivals {}
      foreach flop [scan_flops SDFH*] {
        if {[buffered_from $tree [[$flop findITerm CLK] getNet]]} {
          lappend arrivals [late_arrival [$flop getName]/CLK]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set targets($tree) [expr {$mean - $lead - $branch}]
      puts "clock: registers on [$tree getName] at [format %.0f $mean] ps, SRAM taps aimed at [format %.0f $targets($tree)] ps"
    }

    # Put the group buffer among the band places of its SRAMs
    set xs {}
    set ys {}
    foreach sram $members {
      lassign [sram_clock_places $sram [$master getHeight]] x band_y
      lappend xs $x
      lappend ys $band_y
    }
    set group_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set group_y [lindex $ys 0]

    # Take the tree buffer whose output arrives nearest to the aim, near the group
    set best ""
    foreach candidate $buffers($tree) {
      set miss [expr {abs([late_arrival [$candidate getName]/Y] - $targets($tree))}]
      set score [expr {$miss + $cost * [um [distance [inst_centre $candidate] [list $group_x $group_y]]]}]
      if {$best eq "" || $score < $best_score} { set best $candidate; set best_score $score; set best_miss $miss }
    }
    set group_net [add_clock_buffer $master sram_clk_tile$tile [output_net $best] $group_x $group_y]
    puts "clock: SRAMs of tile $tile on [[output_net $best] getName], [format %.0f $best_miss] ps from the aim"

    # Chain each SRAM's two buffers from the group net to its clock pin
    foreach sram $members {
      lassign [sram_clock_places $sram [$master getHeight]] x band_y strip_y
      set name [$sram getName]
      set crossing [add_clock_buffer $master ${name}_clk_band $group_net $x $band_y]
      assign_ndr -ndr $ndr -net [$crossing getName]
      set pin_net [add_clock_buffer $master ${name}_clk_far $crossing $x $strip_y]
      [$sram findITerm clk] connect $pin_net
    }
  }
}

# Port that a net comes from through buffers, or nothing
proc port_behind {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
}

# Late clock arrival at a pin in one scene, in ps
proc scene_arrival {pin scene} {
  set text [sta::with_output_to_variable report {report_arrival -scene $scene -digits 2 [get_pins $pin]}]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} { error "clock: no arrival at $pin in $scene" }
  return $late
}

# Mean late arrival at a sample of the flops of one tree
proc tree_arrival {flops scene} {
  set step [expr {max(1, [llength $flops] / 40)}]
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $flops]} {incr i $step} {
    set sum [expr {$sum + [scene_arrival [[lindex $flops $i] getName]/CLK $scene]}]
    incr count
  }
  expr {$sum / $count}
}

# Balance the core and ring trees in shift mode
#
# In shift mode clk_scan reaches both clock muxes, so the paths between the core and ring
# domains are same-clock paths there, and the skew between the trees falls on their hold.
# Buffers go one at a time on the scan clock input of the earlier tree's mux, which leaves
# the functional clocks as they are, until the mean arrivals lie within the tolerance.
# Keep the clock mux cells that the RTL names, where it names them, from the repairs. The
# cells are freed while a buffer goes in front of their scan clock pins, which the tool
# refuses on a kept cell.
proc keep_clock_muxes {keep} {
  foreach name {u_core_clk_mux.u_mux u_core_clk_mux.u_select_inv u_ring_clk_mux.u_mux u_ring_clk_mux.u_select_inv} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    $inst setDoNotTouch $keep
    if {$keep} { puts "clock: $name ([[$inst getMaster] getName]) kept" }
  }
}

# Put a buffer in front of the clock pins of the registers that match a pattern, on each leaf
# net that clocks them, so that they take their clock later than the rest of the tree
proc delay_register_clocks {pattern buffer} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $pin
  }
  if {![dict size $leaves]} { error "clock: no register matches $pattern" }
  dict for {net pins} $leaves {
    insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name clock_delay -net_name clock_delay
  }
  puts "clock: [llength [concat {*}[dict values $leaves]]] registers of $pattern behind [dict size $leaves] delay buffers"
}

proc balance_scan_trees {scene buffer tolerance limit} {
  set block [ord::get_db_block]
  set trees {}
  foreach flop [scan_flops SDFH*] { dict lappend trees [clock_root $flop] $flop }
  if {[dict size $trees] != 2} { error "clock: [dict size $trees] trees, not the core and ring trees" }
  for {set added 0} {$added <= $limit} {incr added} {
    set means {}
    dict for {root flops} $trees { lappend means [list $root [tree_arrival $flops $scene]] }
    set means [lsort -real -index 1 $means]
    lassign [lindex $means 0] early early_mean
    lassign [lindex $means 1] late late_mean
    puts "clock: in $scene the trees of $early and $late arrive at [format %.1f $early_mean] and [format %.1f $late_mean] ps"
    if {$late_mean - $early_mean <= $tolerance || $added == $limit} break

    # Delay the scan clock at the earlier tree's mux
    set pins {}
    foreach iterm [[$block findInst $early] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [port_behind [$iterm getNet]] eq "clk_scan"} {
        lappend pins [get_pins $early/[[$iterm getMTerm] getName]]
      }
    }
    keep_clock_muxes 0
    insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name scan_clock_delay -net_name scan_clock_delay
    keep_clock_muxes 1
    estimate_parasitics -placement
  }
}

# Give each cell that the scan clock port reaches a buffer of its own beside it
#
# Each clock mux takes the scan clock on two pins, whose delays differ widely under a slow
# edge. With one buffer at the mux, and repeaters on the long wire to it, both pins see the
# same sharp edge, so early and late arrivals through the mux stay close in shift mode. The
# functional mode holds clk_scan constant, so no repair buffers this net.
proc buffer_scan_clock_loads {buffer spacing} {
  set block [ord::get_db_block]
  set loads {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[string match BUF* [[$inst getMaster] getName]]} continue
      if {[port_behind [$iterm getNet]] eq "clk_scan"} {
        dict lappend loads [$inst getName] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  dict for {name pins} $loads {
    lassign [inst_centre [$block findInst $name]] x y
    set cell [insert_buffer -buffer_cell $buffer -load_pins $pins -location [list [um $x] [um $y]] \
      -buffer_name scan_clock_load -net_name scan_clock_load]
    set repeaters [repeat_toward_driver [get_pins [get_full_name $cell]/A] $buffer $spacing]
    puts "clock: scan clock buffered at $name, $repeaters repeaters on the way"
  }
}

# Put repeaters on the wire from a net's driver to one of its load pins, the given
# distance (um) apart, walking back from the load; returns their number
proc repeat_toward_driver {pin buffer spacing} {
  set block [ord::get_db_block]
  set count 0
  while {1} {
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [inst_centre [$iterm getInst]] x y
    lassign [inst_centre [net_driver [$iterm getNet]]] driver_x driver_y
    set gap [um [distance [list $x $y] [list $driver_x $driver_y]]]
    if {$gap <= $spacing} { return $count }
    set share [expr {$spacing / $gap}]
    set new_x [expr {[um $x] + ($driver_x - $x) / double([dbu 1.0]) * $share}]
    set new_y [expr {[um $y] + ($driver_y - $y) / double([dbu 1.0]) * $share}]
    set cell [insert_buffer -buffer_cell $buffer -load_pins [list $pin] -location [list $new_x $new_y] \
      -buffer_name scan_clock_repeater -net_name scan_clock_repeater]
    set pin [get_pins [get_full_name $cell]/A]
    incr count
  }
}

# First cell above a clock net that is not a buffer: its gate, mux or port
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    if {![string match BUF* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
}

# Remove the buffers above a clock net that no longer drives anything; returns the net where
# the branch still has loads
proc prune_clock_branch {net} {
  while {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    puts "clock: [$driver getName] drives nothing now and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
  return $net
}

# Clock latency at a pin in one scene, midway between early and late, in ps
proc pin_latency {pin clock scene} {
  set head "($clock ^) r "
  set text [sta::with_output_to_variable report {report_arrival -scene $scene -digits 6 [get_pins $pin]}]
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock: no arrival of $clock at $pin in $scene"
  }
  expr {($early + $late) / 2.0}
}

# Move each port register whose clock latency lies further from the mean of all the clock's
# registers than the given share of sign-off's bound onto a clock net whose latency lies nearer
# it. Returns the clock nets whose loads changed.
#
# Sign-off holds every register on a port path within 5% of the period (at least 30 ps) of the
# mean latency at each corner, reading each latency midway between early and late, as the
# constraints' own helper measures it. The tree builder gives a register far from the others a
# branch of its own, which can land outside that. Such a register moves onto a leaf net nearby,
# or else up its own branch past its last buffers. Only nets below the same gate or mux are
# taken, and registers that the settings clock late on purpose stay where they are.
proc balance_port_registers {clock share radius} {
  set block [ord::get_db_block]
  set ports {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set ports [get_full_name [get_cells -of_objects [$end pin]]] 1
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ports [get_full_name [get_cells -of_objects [get_property $end startpoint]]] 1
  }
  set kept [expr {[info exists ::link_clock_delay_registers] ? $::link_clock_delay_registers : {}}]

  # Latencies in the functional mode at the slow corner, in ps
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found func_slow]} { error "clock: no latencies of $clock in func_slow" }
  set mean [::clock_arrival::mean [dict get $found func_slow]]
  set latency {}
  dict for {pin value} [dict get $found func_slow] { dict set latency [get_full_name [$pin instance]] $value }
  set limit [expr {$share * max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
  puts "clock: $clock: [dict size $latency] registers, mean latency [format %.1f $mean] ps in func_slow, port registers held within [format %.1f $limit] ps"

  set touched {}
  dict for {register value} $latency {
    if {![dict exists $ports $register]} continue
    set off [expr {$value - $mean}]
    if {abs($off) <= $limit} continue
    set skip 0
    foreach pattern $kept { if {[string match $pattern $register]} { set skip 1 } }
    if {$skip} continue

    # Nearest latency to the mean among the leaf nets within reach, below the same source
    set flop [$block findInst [string map {[ \\[ ] \\]} $register]]
    set iterm [$flop findITerm CLK]
    if {$iterm eq "NULL"} continue
    set source [clock_source [$iterm getNet]]
    set place [inst_centre $flop]
    set best ""
    set best_off $off
    dict for {other other_value} $latency {
      set inst [$block findInst [string map {[ \\[ ] \\]} $other]]
      if {$inst eq $flop || [$inst findITerm CLK] eq "NULL"} continue
      if {[um [distance $place [inst_centre $inst]]] > $radius} continue
      set net [[$inst findITerm CLK] getNet]
      if {$net eq [$iterm getNet] || [clock_source $net] ne $source} continue
      set other_off [expr {$other_value - $mean}]
      if {abs($other_off) < abs($best_off)} {
        set best $net
        set best_off $other_off
      }
    }

    # Else the net above a buffer of its own branch, where the register's clock would arrive earlier
    if {$best eq "" || abs($best_off) > $limit} {
      set net [$iterm getNet]
      while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        set up_off [expr {[pin_latency [$driver getName]/A $clock func_slow] - $mean}]
        if {abs($up_off) < abs($best_off)} {
          set best $net
          set best_off $up_off
        }
        if {$up_off < 0} break
      }
    }
    if {$best eq "" || abs($best_off) > $limit} {
      puts "clock: $register lies [format %+.1f $off] ps from the mean, with no clock net nearer it within reach"
      continue
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $best
    puts "clock: $register moved from [format %+.1f $off] to [format %+.1f $best_off] ps off the mean, onto [$best getName]"
    lappend touched $best [prune_clock_branch $old]
  }
  return $touched
}
