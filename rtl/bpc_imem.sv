// Instruction memory slice

module bpc_imem (
  input  logic                           clk,
  input  logic [bpc_pkg::STEP_BITS-1:0] addr,
  input  logic                           we,
  input  logic [bpc_pkg::SRAM_BITS-1:0] wdata,
  output logic [bpc_pkg::SRAM_BITS-1:0] rdata
);

  // Keep the chip enable high because the output is lost without it
  fakeram7_256x256 u_ram (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
