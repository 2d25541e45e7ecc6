# Cluster floorplan check

set platform $::env(PLATFORM_DIR)
set tile_views build/bpc_tile/views
if {[info exists ::env(TILE_VIEW_DIR)]} { set tile_views $::env(TILE_VIEW_DIR) }
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $tile_views/bpc_tile.lef
read_def $::env(CHECK_DEF)
source flow/bpc_cluster/bumps.tcl
puts "check: $::env(CHECK_DEF)"

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc um {value} { expr {$value / double($::units)} }

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc instances_of {master} {
  lsort -dictionary [lmap inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set inst
  }]
}

proc pin_centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Die on the bump period
set die [box_um [$block getDieArea]]
lassign $die -> -> die_width die_height
set period [expr {2 * $bump_pitch}]
result die [expr {fmod($die_width, $period) == 0 && fmod($die_height, $period) == 0}] \
  "[format %.2f $die_width] x [format %.2f $die_height] um against the $period um period of the bump map"

# Tiles in two rows of four, 12 um channels, 12 um spine
set tiles [lsort -command {apply {{a b} {
  lassign [[$a getBBox] xMin] xa; lassign [[$b getBBox] xMin] xb; expr {$xa - $xb}
}}} [instances_of bpc_tile]]
result tile_count [expr {[llength $tiles] == 8}] "[llength $tiles] tiles"
set rows {}
foreach tile $tiles {
  lassign [box_um [$tile getBBox]] x0 y0 x1 y1
  dict lappend rows [format %.1f $y0] $tile
}
result tile_rows [expr {[dict size $rows] == 2 && [lsort -unique [lmap {y list} $rows { llength $list }]] eq 4}] \
  "[dict size $rows] rows, bottoms at [dict keys $rows] um"
set widest 0.0
dict for {y row} $rows {
  for {set i 1} {$i < [llength $row]} {incr i} {
    set left [box_um [[lindex $row [expr {$i - 1}]] getBBox]]
    set right [box_um [[lindex $row $i] getBBox]]
    set widest [expr {max($widest, [lindex $right 0] - [lindex $left 2])}]
  }
}
result channels [expr {$widest <= 12.0 + 1e-3}] "widest channel between tiles [format %.3f $widest] um, at most 12"
lassign [lsort -real [dict keys $rows]] lower upper
set lower_top [lindex [box_um [[lindex [dict get $rows $lower] 0] getBBox]] 3]
set spine [expr {$upper - $lower_top}]
result spine [expr {$spine > 0 && $spine <= 12.0 + 1e-3}] "spine [format %.3f $spine] um, at most 12"

# Tiles on the bump phase, each under a VDD_EV bump and a VSS bump
set boxes [lmap tile $tiles { box_um [$tile getBBox] }]
set map [bump_map $die_width $die_height $boxes]
foreach tile $tiles box $boxes {
  set nets {}
  foreach bump $map {
    lassign $bump x y net
    if {[inside $x $y $box]} { dict incr nets $net }
  }
  result bumps/[$tile getName] [expr {[dict exists $nets VDD_EV] && [dict exists $nets VSS]}] "bumps over the tile: $nets"
}
set bump_rows {}
foreach bump $map { dict set bump_rows [lindex $bump 1] 1 }

# Instruction edge of each tile faces its macro row
foreach tile $tiles {
  lassign [box_um [$tile getBBox]] x0 y0 x1 y1
  lassign [pin_centre $tile {instr[0]}] px py
  set upper_row [expr {$y0 > $die_height / 2}]
  set facing [expr {$upper_row ? ($py > ($y0 + $y1) / 2) : ($py < ($y0 + $y1) / 2)}]
  result orientation/[$tile getName] $facing "[$tile getOrient], instruction pins at y = [format %.2f $py] um"
}

# SRAMs: rd_out at the end nearest the tile, pin edges facing across a narrow channel
set srams [instances_of fakeram7_256x256]
result sram_count [expr {[llength $srams] == 24}] "[llength $srams] SRAMs"
foreach sram $srams {
  regexp {u_imem_t([0-9]+)_s([0-9]+)} [$sram getName] -> index slice
  set tile [$block findInst u_tile$index]
  lassign [box_um [$sram getBBox]] x0 y0 x1 y1
  lassign [box_um [$tile getBBox]] tx0 ty0 tx1 ty1
  lassign [pin_centre $sram {rd_out[0]}] rx ry
  lassign [pin_centre $sram clk] cx cy
  set tile_y [expr {($ty0 + $ty1) / 2}]
  set beyond [expr {($y0 > $ty1 && $ty0 > $die_height / 2) || ($y1 < $ty0 && $ty1 < $die_height / 2)}]
  set rd_out_near [expr {abs($ry - $tile_y) < abs($cy - $tile_y)}]
  # Find the neighbour across the pin edge
  set pin_side [expr {$rx < ($x0 + $x1) / 2 ? "west" : "east"}]
  set gap ""
  foreach other $srams {
    if {$other eq $sram} continue
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {abs($oy0 - $y0) > 0.5} continue
    set edge [expr {$pin_side eq "west" ? $x0 - $ox1 : $ox0 - $x1}]
    if {$edge >= 0 && ($gap eq "" || $edge < $gap)} { set gap $edge; set partner $other }
  }
  set facing 0
  if {$gap ne "" && $gap <= 6.0} {
    lassign [pin_centre $partner {rd_out[0]}] prx
    lassign [box_um [$partner getBBox]] px0 -> px1
    set facing [expr {($pin_side eq "west") == ($prx > ($px0 + $px1) / 2)}]
  }
  result sram/[$sram getName] [expr {$beyond && $rd_out_near && $facing}] \
    "[$sram getOrient], beyond its tile $beyond, rd_out toward the tile $rd_out_near, pin edge $pin_side facing a partner [expr {$gap eq "" ? "none" : [format %.2f $gap]}] um away $facing"
}

# Two bump rows over each macro row
foreach half {lower upper} {
  set row_srams [lmap sram $srams {
    lassign [box_um [$sram getBBox]] x0 y0 x1 y1
    if {($half eq "upper") != ($y0 > $die_height / 2)} continue
    list $y0 $y1
  }]
  set y0 [tcl::mathfunc::min {*}[lmap pair $row_srams { lindex $pair 0 }]]
  set y1 [tcl::mathfunc::max {*}[lmap pair $row_srams { lindex $pair 1 }]]
  set count [llength [lmap y [dict keys $bump_rows] { if {$y > $y0 && $y < $y1} { set y } else continue }]]
  result bump_rows/$half [expr {$count >= 2 && [llength $row_srams] == 12}] \
    "[llength $row_srams] SRAMs, $count bump rows over y [format %.2f $y0] to [format %.2f $y1] um"
}

# Port sides and layers
proc port_side {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  return north
}
set sides {link_* west ring_* east scan_* west clk_core west rst_core_n west clk_scan west clk_ring east rst_ring_n east}
set wrong {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {[port_side $bterm] ne $side} { lappend wrong "$name on [port_side $bterm]" }
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
  }
}
result port_sides [expr {[llength $wrong] == 0}] "link and scan ports west, ring ports east; misplaced: [llength $wrong] [lrange $wrong 0 4]"
set high [lmap layer [dict keys $layers] { if {$layer in {M8 M9 Pad}} { set layer } else continue }]
result port_layers [expr {[llength $high] == 0}] "port layers [lsort [dict keys $layers]], top signal layer M7"

# Layers above M7 carry only the supplies
set strays {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in {VDD_AON VDD_EV VSS}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} { lappend strays $name }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [lsort -unique [lmap layer [$wire getLayers] { $layer getName }]] {
      if {$shape in {M8 M9}} { lappend strays $name }
    }
  }
}
result layers [expr {[llength $strays] == 0}] "signal nets on M8 or M9: [llength [lsort -unique $strays]]"
set meshes {}
foreach net {VDD_AON VDD_EV VSS} {
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict set found [[$wire getTechLayer] getName] 1 }
    }
  }
  lappend meshes $net [expr {[dict exists $found M8] && [dict exists $found M9]}]
}
result meshes [expr {[lsort -unique [dict values $meshes]] eq 1}] "M8 and M9 meshes: $meshes"

puts "check: $passed passed, $failed failed"
if {$failed} { exit 1 }
exit 0
