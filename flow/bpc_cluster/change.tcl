# Cluster functional ECO on release 1.0's routed layout

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
set base $::env(BASE_DIR)

# Find the cones that the new RTL changes
exec python3 $::env(FLOW_DIR)/change_cones.py --base $base/synth.v --new $::build/synth.v --layout $base/5_final.v \
  --lef {*}$::cell_lefs $::sram_lef $::tile_lef --liberty {*}[kit_libraries slow] \
  --out $::build/change_patch.tcl >@ stdout 2>@ stderr
source $::build/change_patch.tcl

# Open release 1.0's final layout with the flow constraints
read_db $base/5_final.odb
read_cluster_libraries {slow fast}
set ::clock_tree_built 1
set_kit_rc
read_cluster_modes {slow fast}
set_dont_use $::barred_cells
set_routing_layers -signal $::signal_layers -clock $::clock_layers
run_hook change

set block [ord::get_db_block]
set db [ord::get_db]
set nets_before [net_signatures]
set cells_before [cell_states]
set report [open $::reports/change.txt w]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "change: no cell $name in the layout" }
  return $inst
}

proc log_change {text} {
  puts "change: $text"
  puts $::report $text
}

# Keep every placed cell where it is, so that only the new cells move
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
global_route -start_incremental

# Add the new registers as scan flops on the clock leaf of a register beside them in the RTL
set new_cells {}
foreach entry $::change_registers {
  lassign $entry name master
  lassign $::scan_twins pattern replacement
  set twin_master [regsub $pattern $master $replacement]
  if {$twin_master eq $master} { error "change: no scan twin of $master" }
  set twin [find_inst [dict get [concat {*}$::change_clock_twins] $name]]
  set flop [odb::dbInst_create $block [$db findMaster $twin_master] $name]
  [$flop findITerm CLK] connect [[$twin findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$twin findITerm SE] getNet]
  [$flop findITerm QN] connect [odb::dbNet_create $block "${name}_QN"]
  lappend new_cells $flop
  log_change "added register $name ($twin_master), clocked from [[[$twin findITerm CLK] getNet] getName] like [$twin getName]"
}

# Add the logic of the changed cones
foreach entry $::change_cells {
  lassign $entry name master source
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "change: cannot add $name ($master)" }
  lappend new_cells $inst
  log_change "added cell $name ($master), $source of the new synthesis"
}

proc resolve {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    net {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $reference 1]] }
      return $net
    }
    pin {
      set net [[[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]] getNet]
      if {$net eq "NULL"} { error "change: [lindex $reference 1]/[lindex $reference 2] drives no net" }
      return $net
    }
    port {
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      if {$net eq "NULL"} { error "change: port [lindex $reference 1] has no net" }
      return $net
    }
    default { error "change: cannot connect $reference" }
  }
}

foreach entry $::change_pins {
  lassign $entry name pin reference
  [[find_inst $name] findITerm $pin] connect [resolve $reference]
}

# Move the changed register inputs to the new cones, and keep the old nets to sweep
set old_nets {}
foreach entry $::change_inputs {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
  }
  $iterm connect [resolve $reference]
}

# Remove the logic that now drives nothing
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TAP|FILL|DECAP|TIE)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { return 0 }
    }
  }
  return 1
}

set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![sweepable $driver]} continue
  foreach iterm [$driver getITerms] {
    set inner [$iterm getNet]
    if {$inner ne "NULL" && ![$inner isSpecial] && [$iterm isInputSignal]} { lappend old_nets $inner }
  }
  log_change "removed cell [$driver getName] ([[$driver getMaster] getName])"
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
  }
  incr removed
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# Place each new cell at the middle of the cells it connects to, the new ones first in
# rounds, then legalize only them into the free sites
proc connected_places {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
      set box [$other getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [list $xs $ys]
}

set placed {}
foreach inst [$block getInsts] { dict set placed [$inst getName] 1 }
foreach inst $new_cells { dict unset placed [$inst getName] }
set waiting $new_cells
for {set round 0} {[llength $waiting] && $round < 20} {incr round} {
  set next {}
  foreach inst $waiting {
    lassign [connected_places $inst $placed] xs ys
    if {![llength $xs]} {
      lappend next $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $next] == [llength $waiting]} { error "change: [llength $next] new cells connect to nothing placed" }
  set waiting $next
}
detailed_placement

# Buffer and size the new nets alone, since a cone that joins far-apart logic leaves long
# wires behind its new gates; every other cell and net is held
set held_cells {}
set held_nets {}
set new_names {}
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} { lappend held_cells [$inst getName] }
}
set open_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$iterm isOutputSignal]} {
      dict set open_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} { lappend held_nets [$net getName] }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
estimate_parasitics -placement
set before_repair [llength [$block getInsts]]
repair_design
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]] && [lsearch -exact $held [$inst getName]] < 0} {
    lappend new_cells $inst
    log_change "added buffer [$inst getName] ([[$inst getMaster] getName]) by the repair of the new nets"
  }
}
detailed_placement
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  log_change "placed [$inst getName] at [format {%.3f %.3f} [um $x] [um $y]] as [[$inst getMaster] getName]"
}
check_placement -verbose

# Stitch each new register into the cluster chain of the nearest flop on the same clock tree,
# in front of that flop's successor, so that the hold buffers on the old link stay in front
# of the new flop
set chains [open $base/reports/scan_chains.txt]
set order [split [string trimright [read $chains] \n] \n]
close $chains
foreach entry $::change_registers {
  set flop [find_inst [lindex $entry 0]]
  set root [clock_root $flop]
  set best ""
  for {set i 0} {$i < [llength $order] - 1} {incr i} {
    lassign [lindex $order $i] chain name
    lassign [lindex $order [expr {$i + 1}]] next_chain next_name
    if {$next_chain ne $chain || $name eq "lockup" || $next_name eq "lockup" || [string match */* $next_name]} continue
    set candidate [find_inst $name]
    if {[clock_root $candidate] ne $root || [clock_root [find_inst $next_name]] ne $root} continue
    set gap [distance [inst_centre $candidate] [inst_centre $flop]]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $i] }
  }
  if {$best eq ""} { error "change: no chain flop on the tree of [$flop getName]" }
  set i [lindex $best 1]
  lassign [lindex $order $i] chain name
  set successor [find_inst [lindex [lindex $order [expr {$i + 1}]] 1]]
  set si [$successor findITerm SI]
  set link [$si getNet]
  $si disconnect
  $si connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $link
  set order [linsert $order [expr {$i + 1}] "$chain [$flop getName]"]
  log_change "stitched [$flop getName] into chain $chain after $name, [format %.1f [um [lindex $best 0]]] um away, in front of [$successor getName]"
}
set chains [open $::reports/scan_chains.txt w]
puts $chains [join $order \n]
close $chains

foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Route again every net whose pins changed
set rerouted [destroy_changed_wires $nets_before]
global_route -end_incremental
detailed_route -output_drc $::reports/change.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill again and report
filler_placement $::filler_cells
global_connect
check_placement -verbose
define_process_corner -ext_model_index 0 X
extract_parasitics {*}$::extract_options -ext_model_file $::platform/rcx_patterns.rules
report_stage 5_final
report_power -scene slow > $::reports/5_final.power.rpt
log_change "[llength $new_cells] cells added, $removed removed, $rerouted nets routed again"
close $report

# Write the database and netlist
save_stage 5_final
write_verilog -remove_cells $::filler_cells $::build/5_final.v

# Merge the cell and tile layouts into the routed design, as the final stage does
set layouts [concat [glob $::platform/gds/asap7sc7p5t_28_{L,SL}_*.gds] [list $::tile_views/bpc_tile.gds]]
exec $::env(KLAYOUT) -zz -rd layout_def=$::build/5_final.def -rd out=$::build/5_final.gds \
  -rd lefs=[join [concat [list $::tech_lef] $::cell_lefs [list $::tile_lef $::sram_lef]] ,] \
  -rd gds=[join $layouts ,] \
  -rd tech=$::platform/KLayout/asap7.lyt -r flow/lib/merge_gds.py >@ stdout 2>@ stderr
