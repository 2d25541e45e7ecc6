// Slot evaluation

module bpc_slot
  import bpc_pkg::*;
(
  input  logic [SLOTS-1:0][OPERANDS-1:0]            operands,
  input  logic [OPERANDS-1:0][$clog2(SLOTS)-1:0]    op_bank,
  input  logic [2**OPERANDS-1:0]                    truth_table,
  output logic                                      result
);

  logic [OPERANDS-1:0] values;

  // Select each operand from its bank
  always_comb begin
    for (int k = 0; k < OPERANDS; k++) begin
      values[k] = operands[op_bank[k]][k];
    end
  end

  // Look up the truth table
  assign result = truth_table[values];

endmodule
