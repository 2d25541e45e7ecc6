// Boolean processor cluster

module bpc_cluster
  import bpc_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     clk_ring,
  input  logic                     clk_scan,
  input  logic                     rst_core_n,
  input  logic                     rst_ring_n,

  output logic [EXCHANGE_BITS-1:0] link_out_data,
  output logic                     link_out_valid,
  input  logic                     link_out_ready,

  input  logic [31:0]              ring_in_data,
  input  logic                     ring_in_valid,
  output logic [31:0]              ring_out_data,
  output logic                     ring_out_valid,

  input  logic                     scan_mode,
  input  logic                     scan_en,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

  localparam int MACROS = TILES * SLICES;

  logic                                  core_clk;
  logic                                  ring_clk;
  logic                                  core_rst;
  logic                                  ring_rst;

  logic                                  reg_req;
  logic                                  reg_write;
  logic [7:0]                            reg_index;
  logic [31:0]                           reg_wdata;
  logic                                  reg_ack;
  logic [3:0]                            reg_status;
  logic [31:0]                           reg_rdata;
  logic                                  prog_req;
  logic [TILES-1:0]                      prog_mask;
  logic [1:0]                            prog_slice;
  logic [STEP_BITS-1:0]                  prog_step;
  logic [SRAM_BITS-1:0]                  prog_data;
  logic                                  prog_ack;
  logic [3:0]                            prog_status;

  logic                                  clamp_en;
  logic                                  tile_rst;
  logic                                  tile_clk_en;
  logic                                  run_start;
  logic                                  run_stop;
  logic [STEP_BITS-1:0]                  last_step;
  logic [15:0]                           pass_count;
  logic                                  running;
  logic                                  draining;
  logic [STEP_BITS-1:0]                  next_step;
  logic [15:0]                           passes_done;

  logic [MACROS-1:0]                     sram_we;
  logic                                  sram_write;
  logic [STEP_BITS-1:0]                  sram_write_step;
  logic [SRAM_BITS-1:0]                  sram_wdata;
  logic [STEP_BITS-1:0]                  sram_addr;
  // Reserved slot bits are read by nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0][WORD_BITS-1:0]       tile_word;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                                  step_wish;
  logic                                  step_en;
  logic                                  step_held;
  logic                                  link_held;
  logic                                  instr_valid;
  logic [TILES-1:0][TILE_INSTR_BITS-1:0] tile_instr;
  logic [EXCHANGE_BITS-1:0]              ex_in;
  logic [EXCHANGE_BITS-1:0]              tile_ex_out;
  logic [15:0]                           tile_scan_out;
  logic                                  tile_clk_on;
  logic [TILES-1:0]                      tile_clk;
  logic [TILES-1:0]                      tile_rst_q;

  // Select the scan clock in test mode
  bpc_clock_mux u_core_clk_mux (.clk_func(clk_core), .clk_test(clk_scan), .select_test(scan_mode), .clk_out(core_clk));
  bpc_clock_mux u_ring_clk_mux (.clk_func(clk_ring), .clk_test(clk_scan), .select_test(scan_mode), .clk_out(ring_clk));

  // Synchronize resets
  bpc_sync u_core_rst_sync (.clk(core_clk), .async_in(~rst_core_n), .sync_out(core_rst));
  bpc_sync u_ring_rst_sync (.clk(ring_clk), .async_in(~rst_ring_n), .sync_out(ring_rst));

  // Ring node
  bpc_ring_node u_ring_node (
    .clk           (ring_clk),
    .rst           (ring_rst),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .core_in_reset (core_rst),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_index     (reg_index),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_status    (reg_status),
    .reg_rdata     (reg_rdata),
    .prog_req      (prog_req),
    .prog_mask     (prog_mask),
    .prog_slice    (prog_slice),
    .prog_step     (prog_step),
    .prog_data     (prog_data),
    .prog_ack      (prog_ack),
    .prog_status   (prog_status)
  );

  // Core registers
  bpc_cluster_ctrl u_ctrl (
    .clk        (core_clk),
    .rst        (core_rst),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_index  (reg_index),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_status (reg_status),
    .reg_rdata  (reg_rdata),
    .clamp_en   (clamp_en),
    .tile_rst   (tile_rst),
    .tile_clk_en(tile_clk_en),
    .run_start  (run_start),
    .run_stop   (run_stop),
    .last_step  (last_step),
    .pass_count (pass_count),
    .running    (running),
    .draining   (draining),
    .next_step  (next_step),
    .passes_done(passes_done),
    .link_held  (link_held)
  );

  // Program writes
  bpc_prog_write u_prog_write (
    .clk            (core_clk),
    .rst            (core_rst),
    .prog_req       (prog_req),
    .prog_mask      (prog_mask),
    .prog_slice     (prog_slice),
    .prog_step      (prog_step),
    .prog_data      (prog_data),
    .prog_ack       (prog_ack),
    .prog_status    (prog_status),
    .running        (running),
    .sram_we        (sram_we),
    .sram_write     (sram_write),
    .sram_write_step(sram_write_step),
    .sram_wdata     (sram_wdata)
  );

  // Sequencer
  bpc_sequencer u_sequencer (
    .clk            (core_clk),
    .rst            (core_rst),
    .run_start      (run_start),
    .run_stop       (run_stop),
    .last_step      (last_step),
    .pass_count     (pass_count),
    .step_en        (step_en),
    .step_held      (step_held),
    .step_wish      (step_wish),
    .instr_valid    (instr_valid),
    .sram_write     (sram_write),
    .sram_write_step(sram_write_step),
    .sram_addr      (sram_addr),
    .running        (running),
    .draining       (draining),
    .next_step      (next_step),
    .passes_done    (passes_done),
    .link_held      (link_held)
  );

  // Instruction memories by tile and slice
  bpc_imem u_imem_t0_s0 (.clk(core_clk), .addr(sram_addr), .we(sram_we[0]), .wdata(sram_wdata), .rdata(tile_word[0][255:0]));
  bpc_imem u_imem_t0_s1 (.clk(core_clk), .addr(sram_addr), .we(sram_we[1]), .wdata(sram_wdata), .rdata(tile_word[0][511:256]));
  bpc_imem u_imem_t0_s2 (.clk(core_clk), .addr(sram_addr), .we(sram_we[2]), .wdata(sram_wdata), .rdata(tile_word[0][767:512]));
  bpc_imem u_imem_t1_s0 (.clk(core_clk), .addr(sram_addr), .we(sram_we[3]), .wdata(sram_wdata), .rdata(tile_word[1][255:0]));
  bpc_imem u_imem_t1_s1 (.clk(core_clk), .addr(sram_addr), .we(sram_we[4]), .wdata(sram_wdata), .rdata(tile_word[1][511:256]));
  bpc_imem u_imem_t1_s2 (.clk(core_clk), .addr(sram_addr), .we(sram_we[5]), .wdata(sram_wdata), .rdata(tile_word[1][767:512]));
  bpc_imem u_imem_t2_s0 (.clk(core_clk), .addr(sram_addr), .we(sram_we[6]), .wdata(sram_wdata), .rdata(tile_word[2][255:0]));
  bpc_imem u_imem_t2_s1 (.clk(core_clk), .addr(sram_addr), .we(sram_we[7]), .wdata(sram_wdata), .rdata(tile_word[2][511:256]));
  bpc_imem u_imem_t2_s2 (.clk(core_clk), .addr(sram_addr), .we(sram_we[8]), .wdata(sram_wdata), .rdata(tile_word[2][767:512]));
  bpc_imem u_imem_t3_s0 (.clk(core_clk), .addr(sram_addr), .we(sram_we[9]), .wdata(sram_wdata), .rdata(tile_word[3][255:0]));
  bpc_imem u_imem_t3_s1 (.clk(core_clk), .addr(sram_addr), .we(sram_we[10]), .wdata(sram_wdata), .rdata(tile_word[3][511:256]));
  bpc_imem u_imem_t3_s2 (.clk(core_clk), .addr(sram_addr), .we(sram_we[11]), .wdata(sram_wdata), .rdata(tile_word[3][767:512]));
  bpc_imem u_imem_t4_s0 (.clk(core_clk), .addr(sram_addr), .we(sram_we[12]), .wdata(sram_wdata), .rdata(tile_word[4][255:0]));
  bpc_imem u_imem_t4_s1 (.clk(core_clk), .addr(sram_addr), .we(sram_we[13]), .wdata(sram_wdata), .rdata(tile_word[4][511:256]));
  bpc_imem u_imem_t4_s2 (.clk(core_clk), .addr(sram_addr), .we(sram_we[14]), .wdata(sram_wdata), .rdata(tile_word[4][767:512]));
  bpc_imem u_imem_t5_s0 (.clk(core_clk), .addr(sram_addr), .we(sram_we[15]), .wdata(sram_wdata), .rdata(tile_word[5][255:0]));
  bpc_imem u_imem_t5_s1 (.clk(core_clk), .addr(sram_addr), .we(sram_we[16]), .wdata(sram_wdata), .rdata(tile_word[5][511:256]));
  bpc_imem u_imem_t5_s2 (.clk(core_clk), .addr(sram_addr), .we(sram_we[17]), .wdata(sram_wdata), .rdata(tile_word[5][767:512]));
  bpc_imem u_imem_t6_s0 (.clk(core_clk), .addr(sram_addr), .we(sram_we[18]), .wdata(sram_wdata), .rdata(tile_word[6][255:0]));
  bpc_imem u_imem_t6_s1 (.clk(core_clk), .addr(sram_addr), .we(sram_we[19]), .wdata(sram_wdata), .rdata(tile_word[6][511:256]));
  bpc_imem u_imem_t6_s2 (.clk(core_clk), .addr(sram_addr), .we(sram_we[20]), .wdata(sram_wdata), .rdata(tile_word[6][767:512]));
  bpc_imem u_imem_t7_s0 (.clk(core_clk), .addr(sram_addr), .we(sram_we[21]), .wdata(sram_wdata), .rdata(tile_word[7][255:0]));
  bpc_imem u_imem_t7_s1 (.clk(core_clk), .addr(sram_addr), .we(sram_we[22]), .wdata(sram_wdata), .rdata(tile_word[7][511:256]));
  bpc_imem u_imem_t7_s2 (.clk(core_clk), .addr(sram_addr), .we(sram_we[23]), .wdata(sram_wdata), .rdata(tile_word[7][767:512]));

  // Route the used bits of each slot to its tile
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        tile_instr[t][s*SLOT_BITS +: SLOT_BITS] = tile_word[t][s*SLOT_PITCH +: SLOT_BITS];
      end
    end
  end

  // Exchange, clamps and link
  bpc_exchange u_exchange (
    .clk           (core_clk),
    .rst           (core_rst),
    .clamp_en      (clamp_en),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .tile_ex_out   (tile_ex_out),
    .tile_scan_out (tile_scan_out),
    .scan_out      (scan_out),
    .ex_in         (ex_in),
    .step_wish     (step_wish),
    .instr_valid   (instr_valid),
    .step_en       (step_en),
    .step_held     (step_held),
    .link_out_data (link_out_data),
    .link_out_valid(link_out_valid),
    .link_out_ready(link_out_ready)
  );

  // Gate tile clocks. They also run during a core reset, because TILE_CTRL
  // then has them off and the held tile reset would otherwise reach nothing.
  assign tile_clk_on = tile_clk_en | core_rst;

  bpc_clock_gate u_tile_clk_gate0 (.clk(core_clk), .enable(tile_clk_on), .test_enable(scan_en), .gated_clk(tile_clk[0]));
  bpc_clock_gate u_tile_clk_gate1 (.clk(core_clk), .enable(tile_clk_on), .test_enable(scan_en), .gated_clk(tile_clk[1]));
  bpc_clock_gate u_tile_clk_gate2 (.clk(core_clk), .enable(tile_clk_on), .test_enable(scan_en), .gated_clk(tile_clk[2]));
  bpc_clock_gate u_tile_clk_gate3 (.clk(core_clk), .enable(tile_clk_on), .test_enable(scan_en), .gated_clk(tile_clk[3]));
  bpc_clock_gate u_tile_clk_gate4 (.clk(core_clk), .enable(tile_clk_on), .test_enable(scan_en), .gated_clk(tile_clk[4]));
  bpc_clock_gate u_tile_clk_gate5 (.clk(core_clk), .enable(tile_clk_on), .test_enable(scan_en), .gated_clk(tile_clk[5]));
  bpc_clock_gate u_tile_clk_gate6 (.clk(core_clk), .enable(tile_clk_on), .test_enable(scan_en), .gated_clk(tile_clk[6]));
  bpc_clock_gate u_tile_clk_gate7 (.clk(core_clk), .enable(tile_clk_on), .test_enable(scan_en), .gated_clk(tile_clk[7]));

  // Drive each tile reset from its own register
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tile_rst_q <= '1;
    end else begin
      tile_rst_q <= {TILES{tile_rst}};
    end
  end

  // Tiles
  bpc_tile u_tile0 (
    .clk        (tile_clk[0]),
    .rst        (tile_rst_q[0]),
    .step_en    (step_en),
    .instr_valid(instr_valid),
    .instr      (tile_instr[0]),
    .ex_in      (ex_in),
    .ex_out     (tile_ex_out[7:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (tile_scan_out[1:0])
  );

  bpc_tile u_tile1 (
    .clk        (tile_clk[1]),
    .rst        (tile_rst_q[1]),
    .step_en    (step_en),
    .instr_valid(instr_valid),
    .instr      (tile_instr[1]),
    .ex_in      (ex_in),
    .ex_out     (tile_ex_out[15:8]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (tile_scan_out[3:2])
  );

  bpc_tile u_tile2 (
    .clk        (tile_clk[2]),
    .rst        (tile_rst_q[2]),
    .step_en    (step_en),
    .instr_valid(instr_valid),
    .instr      (tile_instr[2]),
    .ex_in      (ex_in),
    .ex_out     (tile_ex_out[23:16]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (tile_scan_out[5:4])
  );

  bpc_tile u_tile3 (
    .clk        (tile_clk[3]),
    .rst        (tile_rst_q[3]),
    .step_en    (step_en),
    .instr_valid(instr_valid),
    .instr      (tile_instr[3]),
    .ex_in      (ex_in),
    .ex_out     (tile_ex_out[31:24]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (tile_scan_out[7:6])
  );

  bpc_tile u_tile4 (
    .clk        (tile_clk[4]),
    .rst        (tile_rst_q[4]),
    .step_en    (step_en),
    .instr_valid(instr_valid),
    .instr      (tile_instr[4]),
    .ex_in      (ex_in),
    .ex_out     (tile_ex_out[39:32]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (tile_scan_out[9:8])
  );

  bpc_tile u_tile5 (
    .clk        (tile_clk[5]),
    .rst        (tile_rst_q[5]),
    .step_en    (step_en),
    .instr_valid(instr_valid),
    .instr      (tile_instr[5]),
    .ex_in      (ex_in),
    .ex_out     (tile_ex_out[47:40]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (tile_scan_out[11:10])
  );

  bpc_tile u_tile6 (
    .clk        (tile_clk[6]),
    .rst        (tile_rst_q[6]),
    .step_en    (step_en),
    .instr_valid(instr_valid),
    .instr      (tile_instr[6]),
    .ex_in      (ex_in),
    .ex_out     (tile_ex_out[55:48]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (tile_scan_out[13:12])
  );

  bpc_tile u_tile7 (
    .clk        (tile_clk[7]),
    .rst        (tile_rst_q[7]),
    .step_en    (step_en),
    .instr_valid(instr_valid),
    .instr      (tile_instr[7]),
    .ex_in      (ex_in),
    .ex_out     (tile_ex_out[63:56]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (tile_scan_out[15:14])
  );

endmodule
