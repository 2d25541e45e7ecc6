# Netlist with supply pins

source $::env(FLOW_DIR)/setup.tcl
load_stage 5_final
write_verilog -include_pwr_gnd -remove_cells $::filler_cells $::env(HANDOFF_NETLIST)
