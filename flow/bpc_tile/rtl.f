rtl/bpc_pkg.sv
rtl/bpc_clock_gate.sv
rtl/bpc_bank.sv
rtl/bpc_operand_xbar.sv
rtl/bpc_slot.sv
rtl/bpc_import.sv
rtl/bpc_tile.sv
