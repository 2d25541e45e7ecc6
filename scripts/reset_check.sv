// Four-state reset check of the cluster

`timescale 1ns / 1ps

module reset_check_tb;

  localparam real RESET_NS = 40.0;
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 8.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam int IDLE_RING_CYCLES = 50;
  localparam int REPORT_LIMIT = 10;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        link_out_ready = 1'b0;
  wire  [63:0] link_out_data;
  wire         link_out_valid;
  wire  [31:0] ring_out_data;
  wire         ring_out_valid;
  wire  [15:0] scan_out;

  bpc_cluster dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .clk_scan      (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .link_out_data (link_out_data),
    .link_out_valid(link_out_valid),
    .link_out_ready(link_out_ready),
    .ring_in_data  (32'h0),
    .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // Clocks, the ring clock off the core grid
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  // Random ready, changed after each core edge
  always @(posedge clk_core) link_out_ready <= 1'($urandom);

  int checked = 0;
  int unknown = 0;

  function automatic void report_unknown(string name, string where);
    unknown++;
    if (unknown <= REPORT_LIMIT) $error("reset: %s unknown %s, %0.3f ns", name, where, $realtime);
  endfunction

  function automatic void check_register(string name, logic value);
    checked++;
    if ($isunknown(value)) report_unknown(name, "in its register");
  endfunction

  task automatic check_registers();
`include "registers.svh"
  endtask

  function automatic void check_outputs(string when);
    checked += 2;
    if ($isunknown(link_out_valid)) report_unknown("link_out_valid", when);
    if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", when);
  endfunction

  // Control outputs at every edge of both clocks once both resets have been released
  bit watching = 1'b0;

  always @(clk_core) if (watching) check_outputs("at a core edge");
  always @(clk_ring) if (watching) check_outputs("at a ring edge");

  initial begin
    int seed;
    int offset_ps;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Let the clocks run from an unknown state, then assert both resets for their minimum length
    offset_ps = $urandom_range(20000);
    $display("reset: clocks running from an unknown state, seed %0d, resets after %0.3f ns", seed,
             offset_ps / 1000.0);
    #(offset_ps * 1ps);
    $display("reset: both resets asserted for %0.1f ns at %0.3f ns", RESET_NS, $realtime);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #1ps;
    $display("reset: released at %0.3f ns, checking the control outputs and their registers", $realtime);
    watching = 1'b1;
    check_outputs("at the release");
    check_registers();

    // Stay idle with random ready and check again at every ring edge
    repeat (IDLE_RING_CYCLES) begin
      @(posedge clk_ring);
      #1ps;
      check_registers();
    end
    watching = 1'b0;

    $display("reset: %0d checks over %0d ring cycles, %0d unknown", checked, IDLE_RING_CYCLES, unknown);
    if (checked > 0 && unknown == 0)
      $display("reset: PASS");
    else
      $display("reset: FAIL");
    $finish;
  end

endmodule
