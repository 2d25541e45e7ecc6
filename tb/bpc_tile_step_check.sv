// Tile step enable checker

module bpc_tile_step_check
  import bpc_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic step_en,
  input logic instr_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  // No-op steps since the last step of a run. A reset leaves a full drain's worth, so
  // that no no-op step may come before the first run.
  int no_op_steps = DRAIN_CYCLES;

  // Judge nothing before the first reset
  bit armed = 0;
  bit run_seen = 0;
  bit reported = 0;
  string problem;

  // Check every tile clock edge against the run-control rule
  always @(posedge clk) begin
    problem = "";
    if (rst === 1'b1) begin
      armed = 1;
      run_seen = 0;
      no_op_steps = DRAIN_CYCLES;
    end else if (armed && step_en !== 1'b0) begin
      if (step_en !== 1'b1 || instr_valid !== 1'b0 && instr_valid !== 1'b1) begin
        problem = $sformatf("step_en %b with instr_valid %b", step_en, instr_valid);
      end else if (instr_valid) begin
        if (no_op_steps != 0 && no_op_steps != DRAIN_CYCLES)
          problem = $sformatf("run step after a drain of %0d steps, expected %0d", no_op_steps, DRAIN_CYCLES);
        no_op_steps = 0;
        run_seen = 1;
      end else if (no_op_steps >= DRAIN_CYCLES) begin
        problem = run_seen ? $sformatf("step_en high after the drain of %0d steps, with no run in progress", DRAIN_CYCLES)
                           : "step_en high after a reset, before the first run";
      end else begin
        no_op_steps++;
        if (no_op_steps == DRAIN_CYCLES && !reported) begin
          $display("[%0.3f ns] %m: drain of %0d steps seen, step_en held low until the next run", $realtime,
                   DRAIN_CYCLES);
          reported = 1;
        end
      end
    end
    if (problem != "") begin
      $display("BENCH FAIL at %0.3f ns in %m: %s", $realtime, problem);
      $error("%s", problem);
    end
  end

endmodule

// Every tile gets its own checker on its ports
bind bpc_tile bpc_tile_step_check u_step_check (
  .clk        (clk),
  .rst        (rst),
  .step_en    (step_en),
  .instr_valid(instr_valid)
);
