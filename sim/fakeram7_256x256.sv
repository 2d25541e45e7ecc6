// Instruction SRAM simulation model

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem_q [256];

  // Write, read or lose the output
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem_q[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem_q[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
