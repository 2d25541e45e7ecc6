// Cluster testbench

module bpc_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bpc_tb_pkg::*;

  bpc_tb_if bus ();

  bpc_cluster dut (
    .clk_core(bus.clk_core),
    .clk_ring(bus.clk_ring),
    .clk_scan(bus.clk_scan),
    .rst_core_n(bus.rst_core_n),
    .rst_ring_n(bus.rst_ring_n),
    .link_out_data(bus.link_out_data),
    .link_out_valid(bus.link_out_valid),
    .link_out_ready(bus.link_out_ready),
    .ring_in_data(bus.ring_in_data),
    .ring_in_valid(bus.ring_in_valid),
    .ring_out_data(bus.ring_out_data),
    .ring_out_valid(bus.ring_out_valid),
    .scan_mode(bus.scan_mode),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  // Clocks
  real core_period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    forever #(core_period_ns / 2.0) bus.clk_core = ~bus.clk_core;
  end

  // Start the ring clock off the core grid so that the two never share an edge
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) bus.clk_ring = ~bus.clk_ring;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog: no end after %0d ns", WATCHDOG_NS);
    $finish;
  end

  bpc_tb_env env;

  initial begin
    string test_name;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    env = new(bus);
    $display("%s: seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);
    env.run(test_name);
    $finish;
  end

endmodule
