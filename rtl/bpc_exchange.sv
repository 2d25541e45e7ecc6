// Net exchange and link buffer

module bpc_exchange
  import bpc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     clamp_en,
  input  logic                     scan_mode,
  input  logic                     scan_en,
  input  logic [EXCHANGE_BITS-1:0] tile_ex_out,
  input  logic [15:0]              tile_scan_out,
  output logic [15:0]              scan_out,
  output logic [EXCHANGE_BITS-1:0] ex_in,

  input  logic                     step_wish,
  input  logic                     instr_valid,
  output logic                     step_en,
  output logic                     step_held,

  output logic [EXCHANGE_BITS-1:0] link_out_data,
  output logic                     link_out_valid,
  input  logic                     link_out_ready
);

  logic                     released;
  logic [EXCHANGE_BITS-1:0] ex_clamped;

  logic                     step_en_q;
  logic                     xchg_clk;
  logic [EXCHANGE_BITS-1:0] xchg_q;
  logic                     instr_valid_q;
  logic                     operand_valid_q;
  logic                     result_valid_q;
  logic                     xchg_valid_q;

  logic [2:0]               link_full_q;
  logic [EXCHANGE_BITS-1:0] link_data0_q;
  logic [EXCHANGE_BITS-1:0] link_data1_q;
  logic [EXCHANGE_BITS-1:0] link_data2_q;
  logic                     link_push;
  logic                     link_pop;
  logic [2:0]               full_above;
  logic [2:0]               full_below;
  logic [2:0]               shift;
  logic [2:0]               land;
  logic [2:0]               load;

  // Clamps, held open in scan mode so the chains pass
  assign released = ~clamp_en | scan_mode;

  bpc_clamp u_clamp_ex0 (.tile_out(tile_ex_out[0]), .released(released), .clamped(ex_clamped[0]));
  bpc_clamp u_clamp_ex1 (.tile_out(tile_ex_out[1]), .released(released), .clamped(ex_clamped[1]));
  bpc_clamp u_clamp_ex2 (.tile_out(tile_ex_out[2]), .released(released), .clamped(ex_clamped[2]));
  bpc_clamp u_clamp_ex3 (.tile_out(tile_ex_out[3]), .released(released), .clamped(ex_clamped[3]));
  bpc_clamp u_clamp_ex4 (.tile_out(tile_ex_out[4]), .released(released), .clamped(ex_clamped[4]));
  bpc_clamp u_clamp_ex5 (.tile_out(tile_ex_out[5]), .released(released), .clamped(ex_clamped[5]));
  bpc_clamp u_clamp_ex6 (.tile_out(tile_ex_out[6]), .released(released), .clamped(ex_clamped[6]));
  bpc_clamp u_clamp_ex7 (.tile_out(tile_ex_out[7]), .released(released), .clamped(ex_clamped[7]));
  bpc_clamp u_clamp_ex8 (.tile_out(tile_ex_out[8]), .released(released), .clamped(ex_clamped[8]));
  bpc_clamp u_clamp_ex9 (.tile_out(tile_ex_out[9]), .released(released), .clamped(ex_clamped[9]));
  bpc_clamp u_clamp_ex10 (.tile_out(tile_ex_out[10]), .released(released), .clamped(ex_clamped[10]));
  bpc_clamp u_clamp_ex11 (.tile_out(tile_ex_out[11]), .released(released), .clamped(ex_clamped[11]));
  bpc_clamp u_clamp_ex12 (.tile_out(tile_ex_out[12]), .released(released), .clamped(ex_clamped[12]));
  bpc_clamp u_clamp_ex13 (.tile_out(tile_ex_out[13]), .released(released), .clamped(ex_clamped[13]));
  bpc_clamp u_clamp_ex14 (.tile_out(tile_ex_out[14]), .released(released), .clamped(ex_clamped[14]));
  bpc_clamp u_clamp_ex15 (.tile_out(tile_ex_out[15]), .released(released), .clamped(ex_clamped[15]));
  bpc_clamp u_clamp_ex16 (.tile_out(tile_ex_out[16]), .released(released), .clamped(ex_clamped[16]));
  bpc_clamp u_clamp_ex17 (.tile_out(tile_ex_out[17]), .released(released), .clamped(ex_clamped[17]));
  bpc_clamp u_clamp_ex18 (.tile_out(tile_ex_out[18]), .released(released), .clamped(ex_clamped[18]));
  bpc_clamp u_clamp_ex19 (.tile_out(tile_ex_out[19]), .released(released), .clamped(ex_clamped[19]));
  bpc_clamp u_clamp_ex20 (.tile_out(tile_ex_out[20]), .released(released), .clamped(ex_clamped[20]));
  bpc_clamp u_clamp_ex21 (.tile_out(tile_ex_out[21]), .released(released), .clamped(ex_clamped[21]));
  bpc_clamp u_clamp_ex22 (.tile_out(tile_ex_out[22]), .released(released), .clamped(ex_clamped[22]));
  bpc_clamp u_clamp_ex23 (.tile_out(tile_ex_out[23]), .released(released), .clamped(ex_clamped[23]));
  bpc_clamp u_clamp_ex24 (.tile_out(tile_ex_out[24]), .released(released), .clamped(ex_clamped[24]));
  bpc_clamp u_clamp_ex25 (.tile_out(tile_ex_out[25]), .released(released), .clamped(ex_clamped[25]));
  bpc_clamp u_clamp_ex26 (.tile_out(tile_ex_out[26]), .released(released), .clamped(ex_clamped[26]));
  bpc_clamp u_clamp_ex27 (.tile_out(tile_ex_out[27]), .released(released), .clamped(ex_clamped[27]));
  bpc_clamp u_clamp_ex28 (.tile_out(tile_ex_out[28]), .released(released), .clamped(ex_clamped[28]));
  bpc_clamp u_clamp_ex29 (.tile_out(tile_ex_out[29]), .released(released), .clamped(ex_clamped[29]));
  bpc_clamp u_clamp_ex30 (.tile_out(tile_ex_out[30]), .released(released), .clamped(ex_clamped[30]));
  bpc_clamp u_clamp_ex31 (.tile_out(tile_ex_out[31]), .released(released), .clamped(ex_clamped[31]));
  bpc_clamp u_clamp_ex32 (.tile_out(tile_ex_out[32]), .released(released), .clamped(ex_clamped[32]));
  bpc_clamp u_clamp_ex33 (.tile_out(tile_ex_out[33]), .released(released), .clamped(ex_clamped[33]));
  bpc_clamp u_clamp_ex34 (.tile_out(tile_ex_out[34]), .released(released), .clamped(ex_clamped[34]));
  bpc_clamp u_clamp_ex35 (.tile_out(tile_ex_out[35]), .released(released), .clamped(ex_clamped[35]));
  bpc_clamp u_clamp_ex36 (.tile_out(tile_ex_out[36]), .released(released), .clamped(ex_clamped[36]));
  bpc_clamp u_clamp_ex37 (.tile_out(tile_ex_out[37]), .released(released), .clamped(ex_clamped[37]));
  bpc_clamp u_clamp_ex38 (.tile_out(tile_ex_out[38]), .released(released), .clamped(ex_clamped[38]));
  bpc_clamp u_clamp_ex39 (.tile_out(tile_ex_out[39]), .released(released), .clamped(ex_clamped[39]));
  bpc_clamp u_clamp_ex40 (.tile_out(tile_ex_out[40]), .released(released), .clamped(ex_clamped[40]));
  bpc_clamp u_clamp_ex41 (.tile_out(tile_ex_out[41]), .released(released), .clamped(ex_clamped[41]));
  bpc_clamp u_clamp_ex42 (.tile_out(tile_ex_out[42]), .released(released), .clamped(ex_clamped[42]));
  bpc_clamp u_clamp_ex43 (.tile_out(tile_ex_out[43]), .released(released), .clamped(ex_clamped[43]));
  bpc_clamp u_clamp_ex44 (.tile_out(tile_ex_out[44]), .released(released), .clamped(ex_clamped[44]));
  bpc_clamp u_clamp_ex45 (.tile_out(tile_ex_out[45]), .released(released), .clamped(ex_clamped[45]));
  bpc_clamp u_clamp_ex46 (.tile_out(tile_ex_out[46]), .released(released), .clamped(ex_clamped[46]));
  bpc_clamp u_clamp_ex47 (.tile_out(tile_ex_out[47]), .released(released), .clamped(ex_clamped[47]));
  bpc_clamp u_clamp_ex48 (.tile_out(tile_ex_out[48]), .released(released), .clamped(ex_clamped[48]));
  bpc_clamp u_clamp_ex49 (.tile_out(tile_ex_out[49]), .released(released), .clamped(ex_clamped[49]));
  bpc_clamp u_clamp_ex50 (.tile_out(tile_ex_out[50]), .released(released), .clamped(ex_clamped[50]));
  bpc_clamp u_clamp_ex51 (.tile_out(tile_ex_out[51]), .released(released), .clamped(ex_clamped[51]));
  bpc_clamp u_clamp_ex52 (.tile_out(tile_ex_out[52]), .released(released), .clamped(ex_clamped[52]));
  bpc_clamp u_clamp_ex53 (.tile_out(tile_ex_out[53]), .released(released), .clamped(ex_clamped[53]));
  bpc_clamp u_clamp_ex54 (.tile_out(tile_ex_out[54]), .released(released), .clamped(ex_clamped[54]));
  bpc_clamp u_clamp_ex55 (.tile_out(tile_ex_out[55]), .released(released), .clamped(ex_clamped[55]));
  bpc_clamp u_clamp_ex56 (.tile_out(tile_ex_out[56]), .released(released), .clamped(ex_clamped[56]));
  bpc_clamp u_clamp_ex57 (.tile_out(tile_ex_out[57]), .released(released), .clamped(ex_clamped[57]));
  bpc_clamp u_clamp_ex58 (.tile_out(tile_ex_out[58]), .released(released), .clamped(ex_clamped[58]));
  bpc_clamp u_clamp_ex59 (.tile_out(tile_ex_out[59]), .released(released), .clamped(ex_clamped[59]));
  bpc_clamp u_clamp_ex60 (.tile_out(tile_ex_out[60]), .released(released), .clamped(ex_clamped[60]));
  bpc_clamp u_clamp_ex61 (.tile_out(tile_ex_out[61]), .released(released), .clamped(ex_clamped[61]));
  bpc_clamp u_clamp_ex62 (.tile_out(tile_ex_out[62]), .released(released), .clamped(ex_clamped[62]));
  bpc_clamp u_clamp_ex63 (.tile_out(tile_ex_out[63]), .released(released), .clamped(ex_clamped[63]));

  bpc_clamp u_clamp_scan0 (.tile_out(tile_scan_out[0]), .released(released), .clamped(scan_out[0]));
  bpc_clamp u_clamp_scan1 (.tile_out(tile_scan_out[1]), .released(released), .clamped(scan_out[1]));
  bpc_clamp u_clamp_scan2 (.tile_out(tile_scan_out[2]), .released(released), .clamped(scan_out[2]));
  bpc_clamp u_clamp_scan3 (.tile_out(tile_scan_out[3]), .released(released), .clamped(scan_out[3]));
  bpc_clamp u_clamp_scan4 (.tile_out(tile_scan_out[4]), .released(released), .clamped(scan_out[4]));
  bpc_clamp u_clamp_scan5 (.tile_out(tile_scan_out[5]), .released(released), .clamped(scan_out[5]));
  bpc_clamp u_clamp_scan6 (.tile_out(tile_scan_out[6]), .released(released), .clamped(scan_out[6]));
  bpc_clamp u_clamp_scan7 (.tile_out(tile_scan_out[7]), .released(released), .clamped(scan_out[7]));
  bpc_clamp u_clamp_scan8 (.tile_out(tile_scan_out[8]), .released(released), .clamped(scan_out[8]));
  bpc_clamp u_clamp_scan9 (.tile_out(tile_scan_out[9]), .released(released), .clamped(scan_out[9]));
  bpc_clamp u_clamp_scan10 (.tile_out(tile_scan_out[10]), .released(released), .clamped(scan_out[10]));
  bpc_clamp u_clamp_scan11 (.tile_out(tile_scan_out[11]), .released(released), .clamped(scan_out[11]));
  bpc_clamp u_clamp_scan12 (.tile_out(tile_scan_out[12]), .released(released), .clamped(scan_out[12]));
  bpc_clamp u_clamp_scan13 (.tile_out(tile_scan_out[13]), .released(released), .clamped(scan_out[13]));
  bpc_clamp u_clamp_scan14 (.tile_out(tile_scan_out[14]), .released(released), .clamped(scan_out[14]));
  bpc_clamp u_clamp_scan15 (.tile_out(tile_scan_out[15]), .released(released), .clamped(scan_out[15]));

  // Allow a step only if every word that can still arrive has room. The
  // step under way (step_en_q) and the one being decided can each push a
  // word before a pop is seen, so occupancy plus step_en_q must be two or
  // less. Streaming keeps one word at the output, which sets the depth at
  // three. The sum grows by at most one a cycle and only from two or less,
  // so it never passes three and a push never finds the buffer full.
  // Ready reaches step_en_q only through the occupancy flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      step_en_q <= 1'b0;
    end else begin
      step_en_q <= step_wish & ~link_full_q[2] & ~(link_full_q[1] & step_en_q);
    end
  end

  assign step_en = step_en_q;

  // A step that the sequencer wants and the rule above refuses is held for the link
  assign step_held = step_wish & (link_full_q[2] | (link_full_q[1] & step_en_q));

  // Exchange register and stage valids, stepped with the tiles. The gate
  // also opens in reset, so the reset reaches them while stepping is stopped.
  bpc_clock_gate u_xchg_clk_gate (
    .clk        (clk),
    .enable     (step_en_q | rst),
    .test_enable(scan_en),
    .gated_clk  (xchg_clk)
  );

  always_ff @(posedge xchg_clk) begin
    if (rst) begin
      xchg_q <= '0;
      instr_valid_q <= 1'b0;
      operand_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
      xchg_valid_q <= 1'b0;
    end else begin
      xchg_q <= ex_clamped;
      instr_valid_q <= instr_valid;
      operand_valid_q <= instr_valid_q;
      result_valid_q <= operand_valid_q;
      xchg_valid_q <= result_valid_q;
    end
  end

  assign ex_in = xchg_q;

  // Link buffer, filled from entry 0 up
  assign link_push = step_en_q & xchg_valid_q;
  assign link_pop = link_full_q[0] & link_out_ready;

  assign full_above = {1'b0, link_full_q[2:1]};
  assign full_below = {link_full_q[1:0], 1'b1};
  assign shift = {3{link_pop}} & full_above;
  assign land = link_pop ? link_full_q & ~full_above : full_below & ~link_full_q;
  assign load = shift | ({3{link_push}} & land);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_full_q <= '0;
    end else if (link_pop & ~link_push) begin
      link_full_q <= full_above;
    end else if (link_push & ~link_pop) begin
      link_full_q <= full_below;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_data0_q <= '0;
    end else if (load[0]) begin
      link_data0_q <= shift[0] ? link_data1_q : xchg_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_data1_q <= '0;
    end else if (load[1]) begin
      link_data1_q <= shift[1] ? link_data2_q : xchg_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_data2_q <= '0;
    end else if (load[2]) begin
      link_data2_q <= xchg_q;
    end
  end

  assign link_out_data = link_data0_q;
  assign link_out_valid = link_full_q[0];

  // Check the depth argument
  no_overflow: assert property (@(posedge clk) disable iff (rst) link_push |-> !link_full_q[2]);

endmodule
