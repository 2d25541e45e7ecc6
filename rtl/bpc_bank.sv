// Net bank

module bpc_bank
  import bpc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 step_en,
  input  logic                                 scan_en,
  input  logic [OPERANDS-1:0][ENTRY_BITS-1:0]  read_address,
  output logic [OPERANDS-1:0]                  read_data,
  input  logic                                 result_we,
  input  logic [ENTRY_BITS-1:0]                result_entry,
  input  logic                                 result,
  input  logic                                 import_we,
  input  logic [ENTRY_BITS-1:0]                import_entry,
  input  logic                                 import_bit
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (BANK_DEPTH + GROUP_SIZE - 1) / GROUP_SIZE;

  logic [BANK_DEPTH-1:0]    result_hit;
  logic [BANK_DEPTH-1:0]    import_hit;
  logic [BANK_DEPTH-1:0]    stored;

  // Decode the write entries
  always_comb begin
    for (int entry = 0; entry < BANK_DEPTH; entry++) begin
      result_hit[entry] = result_we && result_entry == entry[ENTRY_BITS-1:0];
      import_hit[entry] = import_we && import_entry == entry[ENTRY_BITS-1:0];
    end
  end

  // Store the entries in gated groups
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP_SIZE;
    localparam int SIZE = BANK_DEPTH - FIRST < GROUP_SIZE ? BANK_DEPTH - FIRST : GROUP_SIZE;

    logic            group_clk;
    logic            group_write;
    logic [SIZE-1:0] entries_q;

    assign group_write = |(result_hit[FIRST +: SIZE] | import_hit[FIRST +: SIZE]);

    bpc_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst | (step_en & group_write)),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    // Give the result priority over the import
    always_ff @(posedge group_clk) begin
      for (int i = 0; i < SIZE; i++) begin
        if (rst) begin
          entries_q[i] <= 1'b0;
        end else if (result_hit[FIRST + i]) begin
          entries_q[i] <= result;
        end else if (import_hit[FIRST + i]) begin
          entries_q[i] <= import_bit;
        end
      end
    end

    assign stored[FIRST +: SIZE] = entries_q;
  end

  // Decode each read address to one entry line, so an address past the depth reads 0
  always_comb begin
    for (int k = 0; k < OPERANDS; k++) begin
      read_data[k] = 1'b0;
      for (int entry = 0; entry < BANK_DEPTH; entry++) begin
        read_data[k] = read_data[k] | (stored[entry] & (read_address[k] == entry[ENTRY_BITS-1:0]));
      end
    end
  end

endmodule
