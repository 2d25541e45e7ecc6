# Tile settings

foreach library {common tracks pins power scan} { source flow/lib/$library.tcl }

# Outline from the synthesis at BANK_DEPTH 160: 2,572 um2 of cells with scan flops,
# 52% of an 85.8 um wide core, so 214 rows and a 1.47:1 tile
set die_width 88.0
set core_margin 1.08
set core_rows 214
set die_height [expr {$core_rows * 0.27 + 2 * $core_margin}]

# Routing: M6 is the top layer, and one M6 track in three belongs to the cluster
set signal_layers M2-M6
set clock_layers M4-M6
set m6_reserved_every 3

# Cells that no step may add
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Scan twins of the flops, and the two chains
set scan_twins {{^DFFHQN(x[123])_ASAP7_75t_(L|SL)$} {SDFH\1_ASAP7_75t_\2}}
set scan_chains 2
set scan_band 5.4

# Placement and repair
set place_density 0.62
set tap_distance 25

# Open a stage's database with both corners, the flow constraints and the wire values.
# Behind the tree, port budgets count from the built tree.
proc open_stage {database {tree 0}} {
  read_kit {slow fast}
  load_stage $database
  set ::clock_tree_built $tree
  read_flow_constraints
  if {$tree} { set_propagated_clock [all_clocks] }
  set_kit_rc
  set_dont_use $::barred_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Clock tree, repair and routing
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 20
set route_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
