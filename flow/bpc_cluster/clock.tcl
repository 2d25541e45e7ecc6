# SRAM clocks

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
  set cell [odb::dbInst_create $block $master $name]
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
