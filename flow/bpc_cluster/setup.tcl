# Cluster setup

source flow/lib/common.tcl
source flow/lib/tracks.tcl
source flow/lib/scan.tcl
source $::env(FLOW_DIR)/bumps.tcl

# Macro views
set ::tile_views build/bpc_tile/views
if {[info exists ::env(TILE_VIEW_DIR)]} { set ::tile_views $::env(TILE_VIEW_DIR) }
set ::tile_lef $::tile_views/bpc_tile.lef
set ::sram_master fakeram7_256x256
set ::sram_lef $::platform/lef/$::sram_master.lef
set ::sram_lib $::kit/lib/$::sram_master.lib

# The SRAM has a typical view only, so every corner reads it
proc macro_libraries {corner} {
  set libs [list $::sram_lib]
  set tile_lib $::tile_views/bpc_tile_${corner}.lib
  if {[file exists $tile_lib]} {
    lappend libs $tile_lib
  } else {
    puts "setup: no tile view for the $corner corner, paths through the tiles are not timed"
  }
  return $libs
}

# Read Liberty for a database that already holds the LEF views
proc read_cluster_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [kit_libraries $corner] [macro_libraries $corner]] { read_liberty -corner $corner $lib }
    }
  } else {
    foreach lib [concat [kit_libraries $corners] [macro_libraries $corners]] { read_liberty $lib }
  }
  source $::platform/liberty_suppressions.tcl
}

# Routing: M7 is the top signal layer, M8 and M9 carry the bump meshes
set ::signal_layers M2-M7
set ::clock_layers M4-M7

# Cells that no step may add
set ::barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Scan twins of the flops, and the sixteen chains
set ::scan_twins {{^DFFHQN(x[123])_ASAP7_75t_(L|SL)$} {SDFH\1_ASAP7_75t_\2}}
set ::scan_chains 16
set ::scan_band 5.4

# Placement, clock tree and repair
set ::place_density 0.55
set ::tap_distance 25
set ::clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# A hold margin just under zero keeps the repair from padding paths that already meet hold
# by a few ps, which took 843 buffers for 7.5 ps after global routing
set ::hold_margin -0.5
set ::tile_hold_margin 75
set ::route_adjustment 0.25
set ::filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Speed grade 1200
#
# The link buffer's registers sit beside the link port and the clock port, on the shortest
# branches of the core tree, about 35 ps before its mean arrival. The ready input's budget counts
# from that mean, so one buffer in front of their clock pins (about 30 ps) goes to the ready path.
# The valid and data outputs that two of them drive had 57 ps to spare.
#
# The tile's views carry its wires, and they read hold at the tile inputs within 2.5 ps of flat
# timing with the tile's netlist (make tile-input-hold), so the tile inputs are padded to 5 ps
# of hold slack, not to the 75 ps that releases 1.x chose while the views lacked their wires.
#
# The scan inputs' budgets count from a reference register that the flow chooses over both
# corners at once and sign-off at each corner alone. In shift mode at the fast corner the flow's
# reference is clocked about 45 ps later, so a chain's first flop read +27.3 ps of hold in the
# flow and -1.0 ps in sign-off where the chain starts at a delayed link register. Those ends are
# padded to 40 ps in the flow's reading.
if {[info exists ::GRADE]} {
  set ::link_clock_delay BUFx4_ASAP7_75t_L
  set ::link_clock_delay_registers {u_exchange.link_*_q*}
  set ::tile_hold_margin 5
  set ::scan_in_hold_margin 40
}


# Read the functional and shift constraints as two modes, each timed at the given corners.
# Behind the tree the flow repairs hold in both, because shift mode clocks the core and ring
# trees from one clock and so makes the paths between them same-clock paths.
proc read_cluster_modes {corners} {
  foreach mode {func shift} {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [kit_libraries $corner] [macro_libraries $corner]]
    }
  }
  read_sdc -mode func constraints/bpc_cluster_func.sdc
  read_sdc -mode shift constraints/bpc_cluster_shift.sdc
  set_mode shift
  set_propagated_clock [all_clocks]

  # Free the scan enable in the functional mode, as for the stages before the tree
  set_mode func
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# Open a stage's database with the given corners and the flow constraints. Behind the tree,
# port budgets count from the built tree.
proc load_cluster_stage {database corners {tree 0}} {
  load_stage $database
  read_cluster_libraries $corners
  set ::clock_tree_built $tree
  set_kit_rc
  if {$tree} {
    read_cluster_modes $corners
  } else {
    read_flow_constraints
  }
  set_dont_use $::barred_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Instances by master
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command compare_by_name $found]
}

proc compare_by_name {a b} {
  string compare -nocase [$a getName] [$b getName]
}

proc tiles {} { instances_of bpc_tile }
proc srams {} { instances_of $::sram_master }

# Tile index of a tile or SRAM instance, from its name
proc tile_index {inst} {
  if {![regexp {u_(?:tile|imem_t)([0-9]+)} [$inst getName] -> index]} {
    error "no tile index in [$inst getName]"
  }
  return $index
}

proc slice_index {inst} {
  if {![regexp {u_imem_t[0-9]+_s([0-9]+)} [$inst getName] -> index]} {
    error "no slice index in [$inst getName]"
  }
  return $index
}

proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Manhattan distance between two points
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Output pin and net of a cell
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  if {$iterm eq "NULL"} { return NULL }
  $iterm getNet
}

# Master and place of every cell, to find what a repair changed
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Take the wires off every net of a new, moved or resized cell, so that the router routes
# them again; returns their number
proc unroute_changed {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  dict size $nets
}

# Mend the last few hold misses one pin at a time
#
# The repair leaves a few ends a fraction of a ps short at a margin below zero, and at any
# margin of zero or more it pads hundreds of ends that meet hold already. Each end that
# still misses gets a buffer of its own in front of its pin, for up to the given rounds.
# The new buffers' wires are left out of the timing until the next extraction, which only
# adds to their delay.
proc mend_hold_ends {buffer rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set text [sta::with_output_to_variable report {report_checks -path_delay min -slack_max 0 -format end -group_path_count 200}]
    set ends {}
    foreach line [split $report \n] {
      if {[regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin]} { dict set ends $pin 1 }
    }
    if {![dict size $ends]} return
    foreach pin [dict keys $ends] {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
        -buffer_name hold_mend -net_name hold_mend
    }
    puts "route: [dict size $ends] hold ends mended in round [expr {$round + 1}]"
  }
}
