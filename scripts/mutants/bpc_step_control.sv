// Sequencer and exchange for proofs

module bpc_step_control
  import bpc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     run_start,
  input  logic                     run_stop,
  input  logic [STEP_BITS-1:0]     last_step,
  input  logic [15:0]              pass_count,
  input  logic                     sram_write,
  input  logic [STEP_BITS-1:0]     sram_write_step,
  output logic [STEP_BITS-1:0]     sram_addr,
  output logic                     running,
  output logic                     draining,
  output logic [STEP_BITS-1:0]     next_step,
  output logic [15:0]              passes_done,
  output logic                     link_held,

  input  logic                     clamp_en,
  input  logic                     scan_mode,
  input  logic                     scan_en,
  input  logic [EXCHANGE_BITS-1:0] tile_ex_out,
  input  logic [15:0]              tile_scan_out,
  output logic [15:0]              scan_out,
  output logic [EXCHANGE_BITS-1:0] ex_in,
  output logic                     step_en,
  output logic                     instr_valid,

  output logic [EXCHANGE_BITS-1:0] link_out_data,
  output logic                     link_out_valid,
  input  logic                     link_out_ready
);

  logic step_wish;
  logic step_held;

  // Join the two as bpc_cluster does
  bpc_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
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

  bpc_exchange u_exchange (
    .clk           (clk),
    .rst           (rst),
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

endmodule
