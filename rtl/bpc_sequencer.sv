// Step sequencer

module bpc_sequencer
  import bpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 run_start,
  input  logic                 run_stop,
  input  logic [STEP_BITS-1:0] last_step,
  input  logic [15:0]          pass_count,

  input  logic                 step_en,
  input  logic                 step_held,
  output logic                 step_wish,
  output logic                 instr_valid,

  input  logic                 sram_write,
  input  logic [STEP_BITS-1:0] sram_write_step,
  output logic [STEP_BITS-1:0] sram_addr,

  output logic                 running,
  output logic                 draining,
  output logic [STEP_BITS-1:0] next_step,
  output logic [15:0]          passes_done,
  output logic                 link_held
);

  logic                 issuing_q;
  logic                 draining_q;
  logic                 stop_q;
  logic [2:0]           drain_left_q;
  logic [STEP_BITS-1:0] step_q;
  logic [STEP_BITS-1:0] step_next_q;
  logic [STEP_BITS-1:0] last_step_q;
  logic [15:0]          pass_limit_q;
  logic [15:0]          passes_done_q;
  logic                 link_held_q;

  logic                 start;
  logic                 advance;
  logic                 pass_end;
  logic                 limit_reached;
  logic                 run_end;
  logic                 reload;
  logic                 drain_end;
  logic [15:0]          passes_next;
  logic [STEP_BITS-1:0] step_d;
  logic [STEP_BITS-1:0] last_step_d;

  // Run state
  assign running = issuing_q | draining_q;
  assign draining = draining_q;
  assign instr_valid = issuing_q;
  assign next_step = step_q;
  assign passes_done = passes_done_q;
  assign link_held = link_held_q;

  assign start = run_start & ~running;
  assign advance = step_en & issuing_q;
  assign pass_end = advance & (step_q == last_step_q);
  assign drain_end = draining_q & step_en & (drain_left_q == '0);

  // Check the pass count at a pass end
  assign passes_next = passes_done_q + {15'd0, ~&passes_done_q};
  assign limit_reached = (pass_limit_q != '0) & (passes_next >= pass_limit_q);
  assign run_end = pass_end & (stop_q | run_stop | limit_reached);

  // Hold the pipeline for one cycle after a program write, while the SRAM
  // output is the written word and the held step is read again.
  assign step_wish = (start | (running & ~drain_end)) & ~sram_write;

  // SRAM address
  assign step_d = advance ? step_next_q : step_q;
  assign sram_addr = sram_write ? sram_write_step : step_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing_q <= 1'b0;
    end else if (start) begin
      issuing_q <= 1'b1;
    end else if (run_end) begin
      issuing_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stop_q <= 1'b0;
    end else if (start) begin
      stop_q <= 1'b0;
    end else if (run_stop & issuing_q) begin
      stop_q <= 1'b1;
    end
  end

  // Drain with no-op words
  always_ff @(posedge clk) begin
    if (rst) begin
      draining_q <= 1'b0;
    end else if (run_end) begin
      draining_q <= 1'b1;
    end else if (drain_end) begin
      draining_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_left_q <= '0;
    end else if (run_end) begin
      drain_left_q <= 3'(DRAIN_CYCLES - 1);
    end else if (draining_q & step_en) begin
      drain_left_q <= drain_left_q - 3'd1;
    end
  end

  // Keep the successor of step_q in a register, so the address path
  // is two multiplexers deep.
  assign reload = start | pass_end;
  assign last_step_d = reload ? last_step : last_step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= '0;
      step_next_q <= '0;
    end else begin
      step_q <= step_d;
      step_next_q <= (step_d == last_step_d) ? '0 : step_d + 1'b1;
    end
  end

  // Read the pass bounds at the start and at every pass end
  always_ff @(posedge clk) begin
    if (rst) begin
      last_step_q <= '0;
      pass_limit_q <= '0;
    end else if (reload) begin
      last_step_q <= last_step;
      pass_limit_q <= pass_count;
    end
  end

  // Count passes
  always_ff @(posedge clk) begin
    if (rst) begin
      passes_done_q <= '0;
    end else if (start) begin
      passes_done_q <= '0;
    end else if (pass_end) begin
      passes_done_q <= passes_next;
    end
  end

  // Note a step held for the link in this run or the last. A held step in
  // the cycle of a start is the new run's, so it wins over the start's clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_held_q <= 1'b0;
    end else if (step_held) begin
      link_held_q <= 1'b1;
    end else if (start) begin
      link_held_q <= 1'b0;
    end
  end

endmodule
