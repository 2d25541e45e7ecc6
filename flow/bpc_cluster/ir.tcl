# Cluster static drop

# Static drop of VDD_AON, VDD_EV and VSS at the typical corner, fed at the bump pads. Each SRAM
# draws 4 mW and each tile the figure given in TILE_MW; the cluster's own cells switch with a
# quarter of their nets toggling each cycle, since no workload activity is read here.
source $::env(FLOW_DIR)/setup.tcl
set database 5_final
if {[info exists ::env(IR_DB)]} { set database $::env(IR_DB) }
set tile_mw 10.5
if {[info exists ::env(TILE_MW)]} { set tile_mw $::env(TILE_MW) }
set sram_mw 4.0
set supply 0.7
load_stage $database
read_cluster_libraries {typical}
read_sdc constraints/bpc_cluster_func.sdc
set_propagated_clock [all_clocks]
set_kit_rc

# Give M8 and M9 the drop analysis' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Set the activity and the macros' power
set_power_activity -global -activity 0.25
set_power_activity -input -activity 0.5
foreach sram [srams] { set_pdnsim_inst_power -inst [$sram getName] -power [expr {$sram_mw * 1e-3}] }
foreach tile [tiles] { set_pdnsim_inst_power -inst [$tile getName] -power [expr {$tile_mw * 1e-3}] }
report_power > $::reports/ir_power.rpt

# Write a source file for each net from the bump map
set block [ord::get_db_block]
set tile_boxes {}
foreach tile [tiles] {
  set box [$tile getBBox]
  lappend tile_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set die [$block getDieArea]
set map [bump_map [um [$die dx]] [um [$die dy]] $tile_boxes]
foreach net {VDD_AON VDD_EV VSS} {
  set volts [expr {$net eq "VSS" ? 0.0 : $supply}]
  set file $::reports/ir_$net.vsrc
  set out [open $file w]
  foreach bump $map {
    lassign $bump x y bump_net
    if {$bump_net eq $net} { puts $out [format "%.3f, %.3f, %.1f, %.2f" $x $y $::bump_pad $volts] }
  }
  close $out
}

# Analyze each net
foreach net {VDD_AON VDD_EV VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0.0 : $supply}]
  analyze_power_grid -net $net -vsrc $::reports/ir_$net.vsrc -voltage_file $::reports/ir_$net.voltage.csv
}
