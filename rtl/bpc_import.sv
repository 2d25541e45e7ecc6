// Exchange import

module bpc_import
  import bpc_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst,
  input  logic                                                step_en,
  input  logic                                                scan_en,
  input  logic [EXCHANGE_BITS-1:0]                            ex_in,
  input  logic [SLOTS-1:0][$clog2(EXCHANGE_BITS)-1:0]         import_src,
  output logic [SLOTS-1:0]                                    import_bit
);

  logic                     ex_in_clk;
  logic [EXCHANGE_BITS-1:0] ex_in_q;

  // Register the exchange word
  bpc_clock_gate u_ex_in_gate (
    .clk        (clk),
    .enable     (step_en | rst),
    .test_enable(scan_en),
    .gated_clk  (ex_in_clk)
  );

  always_ff @(posedge ex_in_clk) begin
    if (rst) begin
      ex_in_q <= '0;
    end else begin
      ex_in_q <= ex_in;
    end
  end

  // Select the imported bit of each slot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      import_bit[slot] = ex_in_q[import_src[slot]];
    end
  end

endmodule
