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

  // Input values set by the testbench class
  logic rst_core_n_set = 1'b0;
  logic rst_ring_n_set = 1'b0;
  logic link_out_ready_set = 1'b0;
  logic [31:0] ring_in_data_set = '0;
  logic ring_in_valid_set = 1'b0;
  event inputs_set;

  // Apply them to the pins from here, at the end of the time step. The class
  // never writes a pin through the virtual interface, because Verilator then
  // treats the pin as a top input and never updates combinational logic that
  // reads only such pins, once coverage counters or a flattened netlist keep
  // that logic out of the flip-flops it feeds.
  always @(inputs_set) begin
    rst_core_n <= rst_core_n_set;
    rst_ring_n <= rst_ring_n_set;
    link_out_ready <= link_out_ready_set;
    ring_in_data <= ring_in_data_set;
    ring_in_valid <= ring_in_valid_set;
  end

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
