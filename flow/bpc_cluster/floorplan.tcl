# Cluster floorplan

source $::env(FLOW_DIR)/setup.tcl
read_kit {slow} [list $::tile_lef $::sram_lef] [macro_libraries slow]
read_verilog $::build/synth.v
link_design bpc_cluster
read_flow_constraints
set_kit_rc
set_dont_use $::barred_cells

# Make a die of 10 by 8 bump pitches
set die_width 500.0
set die_height 400.0
set core_margin 2.16
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_block_tracks
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
run_hook floorplan

# Swap the flops to scan flops
swap_scan_flops $::scan_twins scan_en

# Find the core edges
set core [[ord::get_db_block] getCoreArea]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# Round a coordinate to a point offset + k * pitch: the nearest, the one below or the one above
proc snap {value pitch {offset 0.0} {rounding round}} {
  set steps [tcl::mathfunc::$rounding [expr {($value - $offset) / $pitch}]]
  expr {$offset + $steps * $pitch}
}

# Centre of a master's pin, in the master's own coordinates (um)
proc mterm_centre {master pin} {
  set box [[$master findMTerm $pin] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place the tiles
#
# Two rows of four on a 100 um pitch, centred on the die so that every tile spans two bump
# columns, with a 12 um spine between the rows. The upper row keeps the instruction edge
# up and the lower row is mirrored to face its macros below.
set tile_pitch 100.0
set spine 12.0
set tile_master [[lindex [tiles] 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
lassign [mterm_centre $tile_master {instr[0]}] -> instr_y
if {$instr_y < $tile_height / 2} { error "floorplan: the tile's instruction pins are not on its upper edge" }
puts "floorplan: tile $tile_width x $tile_height um"

# Keep the tile's M3 and M5 pins on the cluster's tracks, which repeat every 0.144 um in x,
# and round the pitch down so that no channel grows past 12 um
set tile_step [snap $tile_pitch 0.144 0.0 floor]
set first_x [snap [expr {$die_width / 2 - 1.5 * $tile_step - $tile_width / 2}] 0.144]
foreach tile [tiles] {
  set index [tile_index $tile]
  set x [expr {$first_x + ($index % 4) * $tile_step}]
  # Keep the M4 pins on the M4 tracks (0.012 + k * 0.048 um), and in the upper row also the
  # tile's reserved M6 tracks on the cluster's M6 tracks. Round the upper row down, so that
  # the spine stays within 12 um.
  if {$index < 4} {
    set y [snap [expr {$die_height / 2 + $spine / 2}] 0.192 0.0 floor]
    set orientation R0
  } else {
    set top [snap [expr {$die_height / 2 - $spine / 2}] 0.048 0.024]
    set y [expr {$top - $tile_height}]
    set orientation MX
  }
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orientation -exact
  $tile setPlacementStatus FIRM
}

# Place the instruction SRAMs
#
# Each tile's three SRAMs sit beyond its instruction edge, in one row of twelve along the
# upper and lower die edges. Neighbours face each other in pairs with their pin edges across
# a narrow channel, and each is turned so that rd_out, at one end of the pin edge, lies
# toward the tiles.
set sram_cell [[lindex [srams] 0] getMaster]
set sram_width [um [$sram_cell getWidth]]
set sram_height [um [$sram_cell getHeight]]
lassign [mterm_centre $sram_cell {rd_out[0]}] pin_x rd_out_y
set pins_on_left [expr {$pin_x < $sram_width / 2}]
set rd_out_low [expr {$rd_out_y < $sram_height / 2}]

proc sram_orientation {pins_right rd_out_up} {
  set flip_x [expr {$pins_right == $::pins_on_left}]
  set flip_y [expr {$rd_out_up == $::rd_out_low}]
  lindex {R0 MX MY R180} [expr {$flip_x * 2 + $flip_y}]
}

set pin_channel 5.0
set back_gap 2.0

# Keep a strip of rows between each macro row and the die edge for the buffers that drive
# the SRAM clock pins, which lie at the far end of each macro
set edge_strip 5.4

set pair_width [expr {2 * $sram_width + $pin_channel + $back_gap}]
set row_width [expr {6 * $pair_width - $back_gap}]
set row_start [expr {($die_width - $row_width) / 2}]

foreach sram [srams] {
  set tile [tile_index $sram]
  set position [expr {3 * ($tile % 4) + [slice_index $sram]}]
  set pair [expr {$position / 2}]
  set right_member [expr {$position % 2}]
  set x [expr {$row_start + $pair * $pair_width + $right_member * ($sram_width + $pin_channel)}]
  set x [snap $x 0.144]
  # Keep the M4 pins on the M4 tracks (0.012 + k * 0.048)
  if {$tile < 4} {
    set y [snap [expr {$core_top - $edge_strip - $sram_height}] 0.048 0.0 floor]
    set orientation [sram_orientation [expr {!$right_member}] 0]
  } else {
    set y [snap [expr {$core_bottom + $edge_strip}] 0.048 0.024 ceil]
    set orientation [sram_orientation [expr {!$right_member}] 1]
  }
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation -exact
  $sram setPlacementStatus FIRM
}

# Cut rows under the macros
#
# Rows are kept 2 um from every macro. Rows in the SRAM pin channels and the 12 um channels
# between tiles would be shorter than 14 um, which gets them no tap cells, so they go too.
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 14
tapcell -distance $::tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Place the ports
#
# The link port sits at the left end of the spine beside the link interface, the ring port
# at the right end beside the ring node, and the scan port above the link port.
source flow/lib/pins.tcl
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
set centre [expr {$die_height / 2}]
set link_pins [concat [bus link_out_data 32] {clk_core rst_core_n link_out_valid link_out_ready} [lrange [bus link_out_data 64] 32 end]]
place_pin_row $link_pins left {M4} [expr {$centre - 30}] [expr {$centre + 30}]
set scan_pins [concat {clk_scan scan_mode scan_en} [bus scan_in 16] [bus scan_out 16]]
place_pin_row $scan_pins left {M4} [expr {$centre + 35}] [expr {$centre + 65}]
set ring_pins [concat [bus ring_in_data 32] {ring_in_valid clk_ring rst_ring_n ring_out_valid} [bus ring_out_data 32]]
place_pin_row $ring_pins right {M4} [expr {$centre - 30}] [expr {$centre + 30}]

# Read the power intent
read_upf -file upf/bpc_cluster.upf
run_hook upf

# Keep the isolation clamps as the power intent names them
#
# The power intent names the 80 clamps u_exchange/u_clamp_* (AND2x2) and their isolation
# signal u_exchange/released. Left free, repair put inverters and buffers on the always-on
# rail between a tile output and its clamp, joined clamps into other gates, and resized and
# renamed them. Each clamp is therefore placed in the spine beside its tile's output pins,
# which lie at the tile's corner on the spine, and fixed there; the nets from the tile outputs
# to the clamps are kept untouched, and so are the clamps once the ports are buffered
# (keep_clamps, at placement). The one net that releases all clamps takes the name that the
# power intent gives.

# Free sites of a row from x (dbu) rightwards, for a cell of the given width: the first x
proc free_site {row x width} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set x [expr {[$box xMin] + int(ceil(($x - [$box xMin]) / double($step))) * $step}]
  set y [$box yMin]
  set taken {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other yMin] <= $y && [$other yMax] > $y && [$inst isPlaced]} { lappend taken [list [$other xMin] [$other xMax]] }
  }
  while {$x + $width <= [$box xMax]} {
    set clash 0
    foreach span $taken {
      lassign $span low high
      if {$x < $high && $x + $width > $low} { set clash 1; set x [expr {[$box xMin] + int(ceil(($high - [$box xMin]) / double($step))) * $step}]; break }
    }
    if {!$clash} { return $x }
  }
  error "floorplan: no free site in row [$row getName] from x $x"
}

proc keep_isolation {} {
  set block [ord::get_db_block]
  set clamps {}
  set release_nets {}
  foreach inst [$block getInsts] {
    if {![string match {u_exchange.u_clamp_*.u_and} [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set drivers [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set tile_pin [lindex $drivers 0]
    if {[llength $drivers] != 1 || ![string match {u_tile[0-7]} [[$tile_pin getInst] getName]] || [llength [$input getITerms]] != 2} {
      error "floorplan: clamp [$inst getName] does not take a tile output alone"
    }
    $input setDoNotTouch 1
    lappend release_nets [[$inst findITerm B] getNet]
    lappend clamps [list $inst $tile_pin]
  }
  set release_nets [lsort -unique $release_nets]
  if {[llength $clamps] != 80 || [llength $release_nets] != 1} {
    error "floorplan: [llength $clamps] clamps on [llength $release_nets] release nets, expected 80 on one"
  }
  [lindex $release_nets 0] rename u_exchange.released

  # Place each clamp in the first spine row beyond its tile pin's edge, from the tile's corner on
  set rows [$block getRows]
  foreach pair [lsort -command {apply {{a b} {
      set ya [[lindex $a 1] getBBox]; set yb [[lindex $b 1] getBBox]
      expr {[$ya yMin] - [$yb yMin]}
    }}} $clamps] {
    lassign $pair inst tile_pin
    set tile [$tile_pin getInst]
    set tile_box [$tile getBBox]
    set pin_box [$tile_pin getBBox]
    set below [expr {[$pin_box yMin] - [$tile_box yMin] < [$tile_box yMax] - [$pin_box yMax]}]
    # Rows wholly outside the tile, on the side of the pin, nearest first
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      if {[$box xMin] > [$tile_box xMin] || [$box xMax] < [$tile_box xMin] + 20000} continue
      if {$below && [$box yMax] <= [$tile_box yMin]} {
        set gap [expr {[$tile_box yMin] - [$box yMax]}]
      } elseif {!$below && [$box yMin] >= [$tile_box yMax]} {
        set gap [expr {[$box yMin] - [$tile_box yMax]}]
      } else continue
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $row] }
    }
    if {$best eq ""} { error "floorplan: no row beside [$tile getName] for [$inst getName]" }
    set row [lindex $best 1]
    set width [[$inst getMaster] getWidth]
    set x [free_site $row [$tile_box xMin] $width]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
  puts "floorplan: [llength $clamps] clamps placed beside their tiles and their tile outputs kept, release net u_exchange.released"
}
keep_isolation

# Build the power grid
source $::env(FLOW_DIR)/pdn.tcl

report_stage 1_floorplan
save_stage 1_floorplan
