// Off-state simulation of the cluster netlist

`timescale 1ns / 1ps

package off_state_pkg;

  // VDD_EV, switched by the testbench as the board regulator would
  bit ev_on = 1'b0;

endpackage

// Tile on the switchable rail. While VDD_EV is off every output is unknown, and the
// tile netlist inside (renamed bpc_tile_netlist) sees unknown inputs and clock, so it
// also loses its state as an unpowered block would.
module bpc_tile (
  input  wire         clk,
  input  wire         rst,
  input  wire         step_en,
  input  wire         instr_valid,
  input  wire [bpc_pkg::TILE_INSTR_BITS-1:0] instr,
  input  wire [63:0]  ex_in,
  output wire [7:0]   ex_out,
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out
);

  wire       powered = off_state_pkg::ev_on;
  wire [7:0] tile_ex_out;
  wire [1:0] tile_scan_out;

  bpc_tile_netlist u_netlist (
    .clk        (powered ? clk : 1'bx),
    .rst        (powered ? rst : 1'bx),
    .step_en    (powered ? step_en : 1'bx),
    .instr_valid(powered ? instr_valid : 1'bx),
    .instr      (powered ? instr : 'x),
    .ex_in      (powered ? ex_in : 'x),
    .ex_out     (tile_ex_out),
    .scan_en    (powered ? scan_en : 1'bx),
    .scan_in    (powered ? scan_in : 'x),
    .scan_out   (tile_scan_out)
  );

  assign ex_out = powered ? tile_ex_out : 'x;
  assign scan_out = powered ? tile_scan_out : 'x;

endmodule

module off_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bpc_pkg::*;
  import bpc_model_pkg::*;
  import bpc_tb_pkg::*;

  localparam int LAST_STEP = 11;
  localparam int PASSES = 3;
  localparam int REPORT_LIMIT = 10;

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

  // Clocks, the ring clock off the core grid
  always #0.5 bus.clk_core = ~bus.clk_core;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) bus.clk_ring = ~bus.clk_ring;
  end

  // Always-on outputs, judged at every edge of both clocks once both resets have been released
  bit watching = 1'b0;
  int samples = 0;
  int off_samples = 0;
  int unknown_samples = 0;

  function automatic void check_outputs(string edge_name);
    string unknown;
    samples++;
    if (!off_state_pkg::ev_on) off_samples++;
    unknown = "";
    if ($isunknown(bus.link_out_data)) unknown = {unknown, $sformatf(" link_out_data=%h", bus.link_out_data)};
    if ($isunknown(bus.link_out_valid)) unknown = {unknown, " link_out_valid"};
    if ($isunknown(bus.ring_out_data)) unknown = {unknown, $sformatf(" ring_out_data=%h", bus.ring_out_data)};
    if ($isunknown(bus.ring_out_valid)) unknown = {unknown, " ring_out_valid"};
    if ($isunknown(bus.scan_out)) unknown = {unknown, $sformatf(" scan_out=%h", bus.scan_out)};
    if (unknown == "") return;
    unknown_samples++;
    if (unknown_samples <= REPORT_LIMIT)
      $error("off-state: unknown at the %s edge, %0.3f ns, VDD_EV %s:%s", edge_name, $realtime,
             off_state_pkg::ev_on ? "on" : "off", unknown);
  endfunction

  always @(bus.clk_core) if (watching) check_outputs("core");
  always @(bus.clk_ring) if (watching) check_outputs("ring");

  initial begin
    wait (bus.rst_core_n === 1'b0 && bus.rst_ring_n === 1'b0);
    wait (bus.rst_core_n === 1'b1 && bus.rst_ring_n === 1'b1);
    watching = 1'b1;
  end

  bpc_tb_env env;

  // Register traffic with the tiles unpowered: every TILE_CTRL value that keeps the clamps
  // on, a refused start and register reads and writes
  task automatic exercise_ring_off();
    bit [31:0] value;
    bit [2:0] clamped [5] = '{3'h1, 3'h7, 3'h5, 3'h3, 3'h1};
    env.expect_register(REG_NODE_INFO);
    env.expect_register(REG_RING_STATUS);
    env.expect_register(REG_TILE_CTRL);
    env.write_register(REG_LAST_STEP, 32'h5a);
    env.expect_register(REG_LAST_STEP);
    env.write_register(REG_PASS_COUNT, 32'h1234);
    env.expect_register(REG_PASS_COUNT);
    foreach (clamped[i]) begin
      env.write_register(REG_TILE_CTRL, 32'(clamped[i]));
      env.expect_register(REG_TILE_CTRL);
      env.wait_core_cycles(20);
    end
    env.write_register(REG_RUN_CTRL, 32'h1);
    env.check("start refused with the clamps on", env.last_reply.header[11:8], STATUS_BUSY);
    env.expect_register(REG_RUN_STATUS);
    env.read_register(REG_RING_STATUS, value);
  endtask

  task automatic rail_off();
    env.note("VDD_EV off");
    off_state_pkg::ev_on = 1'b0;
    env.wait_core_cycles(50);
  endtask

  task automatic rail_on();
    env.note("VDD_EV on");
    off_state_pkg::ev_on = 1'b1;
    env.wait_core_cycles(50);
  endtask

  initial begin
    int seed;
    int words;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    env = new(bus);
    env.test_name = "off-state";
    fork
      env.link_block();
      env.link_monitor();
      env.ring_monitor();
      env.link_change_monitor();
      env.ring_change_monitor();
    join_none

    // Start with the tiles unpowered
    env.note($sformatf("both resets with VDD_EV off, seed %0d", seed));
    env.bring_up();
    env.ready_mode = READY_HIGH;

    env.note("register traffic with the tiles off");
    exercise_ring_off();

    // Load the program into the always-on SRAMs before the tiles are powered
    env.note("program load with the tiles off");
    env.plan_program(0, LAST_STEP + 1, PLAN_MIXED, 32, SHARE_NONE);
    env.load_plan(0, LAST_STEP + 1);
    env.note($sformatf("%0d samples of the always-on outputs so far, %0d with an unknown", samples,
                       unknown_samples));

    // Power up, reset and release the tiles, load a new program over the old one and run
    // it against the model
    rail_on();
    env.note("power-up sequence");
    env.power_up();
    env.note("program load with the tiles on");
    env.plan_program(0, LAST_STEP + 1, PLAN_MIXED, 32, SHARE_NONE);
    env.load_plan(0, LAST_STEP + 1);
    words = env.link_count;
    env.run_program(LAST_STEP, PASSES);
    env.note($sformatf("run of %0d passes gave %0d link words", PASSES, env.link_count - words));

    // Power down again, and back up to run the kept program without a reload
    env.note("power-down sequence");
    env.write_register(REG_TILE_CTRL, 32'h1);
    env.expect_register(REG_TILE_CTRL);
    rail_off();
    exercise_ring_off();
    rail_on();
    env.power_up();
    words = env.link_count;
    env.ready_mode = READY_RANDOM;
    env.run_program(LAST_STEP, PASSES);
    env.note($sformatf("run after the second power-up gave %0d link words", env.link_count - words));

    env.ring_idle(4);
    env.expect_ring_quiet("at the end");
    env.check("words still expected at the end", env.link_expected.size(), 0);
    env.check_true("always-on outputs were sampled with VDD_EV off", off_samples > 1000);
    $display("off-state: %0d output samples, %0d of them with VDD_EV off, %0d with an unknown; %0d bench checks, %0d failed",
             samples, off_samples, unknown_samples, env.checks, env.errors);
    if (env.errors == 0 && env.checks > 0 && unknown_samples == 0)
      $display("off-state: PASS");
    else
      $display("off-state: FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $error("off-state: watchdog after %0d ns", WATCHDOG_NS);
    $display("off-state: FAIL");
    $finish;
  end

endmodule
