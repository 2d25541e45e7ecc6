# Cluster RTL of the speed grade 1200; the tile is a hardened block, and the clock muxes name their cells
rtl/bpc_pkg.sv
rtl/bpc_sync.sv
rtl/bpc_clock_mux_cell.sv
rtl/bpc_clock_gate.sv
rtl/bpc_clamp.sv
rtl/bpc_imem.sv
rtl/bpc_ring_node.sv
rtl/bpc_cluster_ctrl.sv
rtl/bpc_prog_write.sv
rtl/bpc_sequencer.sv
rtl/bpc_exchange.sv
rtl/bpc_bank.sv
rtl/bpc_operand_xbar.sv
rtl/bpc_slot.sv
rtl/bpc_import.sv
rtl/bpc_tile.sv
rtl/bpc_cluster.sv
