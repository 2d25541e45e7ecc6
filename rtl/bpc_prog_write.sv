// Program word write

module bpc_prog_write
  import bpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      prog_req,
  input  logic [TILES-1:0]          prog_mask,
  input  logic [1:0]                prog_slice,
  input  logic [STEP_BITS-1:0]      prog_step,
  input  logic [SRAM_BITS-1:0]      prog_data,
  output logic                      prog_ack,
  output logic [3:0]                prog_status,
  input  logic                      running,
  output logic [TILES*SLICES-1:0]   sram_we,
  output logic                      sram_write,
  output logic [STEP_BITS-1:0]      sram_write_step,
  output logic [SRAM_BITS-1:0]      sram_wdata
);

  logic                      request_sync;
  logic                      request_seen_q;
  logic                      accept;
  logic                      stage_load;
  logic [TILES*SLICES-1:0]   write_enable;

  logic                      load_q;
  logic                      busy_q;
  logic                      prog_ack_q;
  logic [SRAM_BITS-1:0]      staging_q;
  logic [STEP_BITS-1:0]      sram_write_step_q;
  logic [TILES*SLICES-1:0]   sram_we_q;
  logic                      sram_write_q;

  // Synchronize the ring request
  bpc_sync u_prog_req_sync (
    .clk      (clk),
    .async_in (prog_req),
    .sync_out (request_sync)
  );

  // Accept a request on its rising edge only
  always_ff @(posedge clk) begin
    if (rst)
      request_seen_q <= 1'b1;
    else
      request_seen_q <= request_sync;
  end

  assign accept = request_sync && !request_seen_q;
  assign stage_load = accept && !running;

  // Stage the word and its step
  // The staging register has no reset, so a core reset never moves wd_in on the edge that captures a write.
  always_ff @(posedge clk) begin
    if (stage_load) begin
      staging_q <= prog_data;
      sram_write_step_q <= prog_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      load_q <= 1'b0;
    else
      load_q <= stage_load;
  end

  // Select the macros of the masked tiles
  // Mask and slice are sampled one cycle after the data, which is safe because ack has not risen yet.
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        write_enable[SLICES*tile + slice] = prog_mask[tile] && (prog_slice == 2'(slice));
      end
    end
  end

  // Strobe the write for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_we_q <= '0;
      sram_write_q <= 1'b0;
    end else begin
      sram_we_q <= load_q ? write_enable : '0;
      sram_write_q <= load_q && (|write_enable);
    end
  end

  // Keep the refusal for the ring node
  // busy_q has no reset, because the ring node can sample it after a core reset that follows the
  // acknowledge, before its own reset synchronizer shows that reset.
  always_ff @(posedge clk) begin
    if (accept)
      busy_q <= running;
  end

  // Acknowledge after the write or the refusal
  always_ff @(posedge clk) begin
    if (rst)
      prog_ack_q <= 1'b0;
    else
      prog_ack_q <= (accept && running) || load_q || (prog_ack_q && request_sync);
  end

  // Check the write timing rule
  // Staging to wd_in has a multicycle of 2 for setup and 1 for hold, which holds only while
  // the staging register never loads at an edge where sram_we is 1 or at the edge before it.
  staging_load_a: assert property (
    @(posedge clk) disable iff (rst) stage_load |-> (sram_we_q == '0)
  );

  staging_before_write_a: assert property (
    @(posedge clk) disable iff (rst) stage_load |=> (sram_we_q == '0)
  );

  assign prog_ack = prog_ack_q;
  assign prog_status = busy_q ? STATUS_BUSY : STATUS_OK;
  assign sram_we = sram_we_q;
  assign sram_write = sram_write_q;
  assign sram_write_step = sram_write_step_q;
  assign sram_wdata = staging_q;

endmodule
