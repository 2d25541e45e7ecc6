// Operand address crossbar

module bpc_operand_xbar
  import bpc_pkg::*;
(
  input  logic [SLOTS-1:0][OPERANDS-1:0][$clog2(SLOTS)-1:0] op_bank,
  input  logic [SLOTS-1:0][OPERANDS-1:0][ENTRY_BITS-1:0]    op_entry,
  output logic [SLOTS-1:0][OPERANDS-1:0][ENTRY_BITS-1:0]    read_address
);

  // OR the entries of every slot that names the bank
  always_comb begin
    read_address = '0;
    for (int bank = 0; bank < SLOTS; bank++) begin
      for (int k = 0; k < OPERANDS; k++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (op_bank[slot][k] == bank[$clog2(SLOTS)-1:0]) begin
            read_address[bank][k] = read_address[bank][k] | op_entry[slot][k];
          end
        end
      end
    end
  end

endmodule
