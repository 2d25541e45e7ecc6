# Cluster clock tree

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clock.tcl
load_cluster_stage 2_place {slow fast}
run_hook cts

# Take the SRAMs off the tree, so that it balances the registers alone
set sram_clocks [detach_sram_clocks]

# Build the tree, with clock wires estimated on M5 and the options that the tool's hook adds
set_wire_rc -clock -layer M5
set options [expr {[info exists ::clock_tree_options] ? $::clock_tree_options : {}}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $::clock_buffers -sink_clustering_enable {*}$options
set_propagated_clock [all_clocks]
repair_clock_nets

# Hang the SRAMs on the register tree, each on wide wires of its own across the macro. Aim
# them 50 ps ahead of the registers, which leaves hold at the SRAM inputs a few ps more than
# the flow's own extraction shows. Their branch, three buffers and the wire across the
# macro, takes about 150 ps, and each um from the tap costs about 0.5 ps.
create_ndr -name sram_clock -width {M4:M7 *2} -spacing {M4:M7 *2}
attach_sram_clocks $sram_clocks BUFx6f_ASAP7_75t_L sram_clock 50 150 0.5
detailed_placement

# Read the constraints again in both modes, so that port budgets count from the built tree
set ::clock_tree_built 1
read_cluster_modes {slow fast}
estimate_parasitics -placement

# Balance the core and ring trees for shift mode, within 15 ps at the slow corner
balance_scan_trees shift_slow BUFx2_ASAP7_75t_L 15 12

# Clock the link buffer's registers later where the grade asks for it (see the settings)
if {[info exists ::link_clock_delay]} {
  foreach pattern $::link_clock_delay_registers {
    delay_register_clocks $pattern $::link_clock_delay
  }
  estimate_parasitics -placement
}
report_clock_skew > $::reports/3_cts.skew.rpt
report_stage 3_1_tree

# Repair setup, then hold in both modes at both corners. Setup repair swaps no threshold
# voltages, which keeps SLVT well under its 28% share of the cells.
repair_timing -setup -setup_margin 0 -skip_vt_swap
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_cts
save_stage 3_cts
