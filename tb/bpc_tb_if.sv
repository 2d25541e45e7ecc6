// Cluster testbench signals

interface bpc_tb_if;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [63:0] link_out_data;
  logic link_out_valid;
  logic link_out_ready = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_out_data;
  logic ring_out_valid;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Cycle numbers; readers woken by an edge see the count before it
  int core_cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_ring)
    ring_cycle <= ring_cycle + 1;

  // Times of the last clock edges
  realtime core_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  always @(posedge clk_ring)
    ring_edge_time = $realtime;

endinterface
