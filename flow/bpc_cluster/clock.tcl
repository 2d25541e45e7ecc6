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

# Hang every SRAM on the register tree through a buffer of its own
#
# The buffer sits in the band beside the macro's pin edge and drives one net, which crosses
# the macro to the clock pin at its far end on wide wires. Its input is the tree net two
# buffers above the nearest register on the same tree, so the SRAM is clocked a little ahead
# of the registers, which eases hold at its address and control pins.
proc attach_sram_clocks {detached buffer ndr} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  foreach {name root} $detached {
    set sram [$block findInst $name]

    # Place the buffer in the band, at the macro's pin edge
    set pin [[$sram findITerm clk] getBBox]
    set macro [$sram getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] > ([$macro yMin] + [$macro yMax]) / 2} {
      set y [expr {[$macro yMin] - [dbu 3.0]}]
    } else {
      set y [expr {[$macro yMax] + [dbu 3.0]}]
    }

    # Find the nearest register that the tree reaches through buffers alone, without a clock
    # gate, and climb two buffers from its clock pin
    set tree [net_driver [$block findNet $root]]
    set best ""
    foreach flop [scan_flops SDFH*] {
      if {![buffered_from $tree [[$flop findITerm CLK] getNet]]} continue
      set gap [distance [inst_centre $flop] [list $x $y]]
      if {$best eq "" || $gap < $best_gap} { set best $flop; set best_gap $gap }
    }
    set source [[$best findITerm CLK] getNet]
    for {set level 0} {$level < 2} {incr level} {
      set driver [net_driver $source]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
      set source [[$driver findITerm A] getNet]
    }

    set clock [odb::dbInst_create $block $master "${name}_clk_buf"]
    $clock setLocation [expr {$x - [$master getWidth] / 2}] $y
    $clock setPlacementStatus PLACED
    [$clock findITerm A] connect $source
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [output_iterm $clock] connect $net
    [$sram findITerm clk] connect $net
    assign_ndr -ndr $ndr -net [$net getName]
    puts "clock: $name on [$source getName], [format %.0f [um $best_gap]] um from [$best getName]"
  }
}
