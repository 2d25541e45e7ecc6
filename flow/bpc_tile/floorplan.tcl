# Tile floorplan

source flow/bpc_tile/setup.tcl

# Read the synthesized netlist
read_kit {slow fast}
read_verilog $::build/synth.v
link_design bpc_tile
read_flow_constraints
set_kit_rc
set_dont_use $barred_cells

# Make the die and the rows
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
make_block_tracks $m6_reserved_every
run_hook floorplan

# Swap the flops to scan flops
swap_scan_flops $scan_twins scan_en

# Place taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Build the power grid
source $::env(FLOW_DIR)/pdn.tcl

# Order the instruction pins by SRAM bit, each slice under its own macro
set slot_pitch 96
set slot_bits [expr {[llength [get_ports {instr[*]}]] / 8}]
set sram_bits 256
set slices {}
for {set bit 0} {$bit < 8 * $slot_bits} {incr bit} {
  set word_bit [expr {($bit / $slot_bits) * $slot_pitch + $bit % $slot_bits}]
  dict lappend slices [expr {$word_bit / $sram_bits}] [list [expr {$word_bit % $sram_bits}] "instr\[$bit\]"]
}
set slice_width [expr {$die_width / 3.0}]
dict for {slice entries} $slices {
  set pins [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]
  if {$slice == 0} { set pins [linsert $pins 0 instr_valid] }
  set start [expr {$slice * $slice_width + 0.5}]
  place_pin_row $pins top {M3 M5} $start [expr {$start + $slice_width - 1.0}]
}

# Place the control, exchange and scan pins at the spine corner of the short edge
set corner_pins {scan_out[1] scan_out[0] scan_in[1] scan_in[0] scan_en rst step_en clk}
for {set bit 0} {$bit < 8} {incr bit} { lappend corner_pins "ex_out\[$bit\]" }
for {set bit 0} {$bit < 64} {incr bit} { lappend corner_pins "ex_in\[$bit\]" }
place_pin_row $corner_pins left {M4} [expr {$core_margin + 0.2}] [expr {$core_margin + 0.2 + 0.144 * [llength $corner_pins]}]

report_stage 1_floorplan
save_stage 1_floorplan
