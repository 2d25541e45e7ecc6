// Core control registers

module bpc_cluster_ctrl
  import bpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [7:0]           reg_index,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [3:0]           reg_status,
  output logic [31:0]          reg_rdata,
  output logic                 clamp_en,
  output logic                 tile_rst,
  output logic                 tile_clk_en,
  output logic                 run_start,
  output logic                 run_stop,
  output logic [STEP_BITS-1:0] last_step,
  output logic [15:0]          pass_count,
  input  logic                 running,
  input  logic                 draining,
  input  logic [STEP_BITS-1:0] next_step,
  input  logic [15:0]          passes_done,
  input  logic                 link_held
);

  logic                 request_sync;
  logic                 request_seen_q;
  logic                 accept;
  logic                 write_accept;
  logic                 active;
  logic                 tiles_ready;
  logic [3:0]           status;
  logic [31:0]          read_value;

  logic                 reg_ack_q;
  logic [3:0]           reg_status_q;
  logic [31:0]          reg_rdata_q;
  logic                 clamp_en_q;
  logic                 tile_rst_q;
  logic                 tile_clk_en_q;
  logic                 run_start_q;
  logic                 run_stop_q;
  logic [STEP_BITS-1:0] last_step_q;
  logic [15:0]          pass_count_q;

  // Synchronize the ring request
  bpc_sync u_reg_req_sync (
    .clk      (clk),
    .async_in (reg_req),
    .sync_out (request_sync)
  );

  // Accept a request on its rising edge only
  // The edge detector resets to 1, so a request held over from before a core reset is never carried out.
  always_ff @(posedge clk) begin
    if (rst)
      request_seen_q <= 1'b1;
    else
      request_seen_q <= request_sync;
  end

  assign accept = request_sync && !request_seen_q;
  assign write_accept = accept && reg_write;
  assign active = running || draining;
  assign tiles_ready = tile_clk_en_q && !tile_rst_q && !clamp_en_q;

  // Decode the core registers
  // The ring node answers unknown indices itself and passes only these five.
  always_comb begin
    status = STATUS_OK;
    read_value = '0;
    case (reg_index)
      REG_RUN_CTRL: begin
        if (reg_write && reg_wdata[0] && !active && !tiles_ready)
          status = STATUS_BUSY;
      end
      REG_LAST_STEP: begin
        read_value[STEP_BITS-1:0] = last_step_q;
      end
      REG_PASS_COUNT: begin
        read_value[15:0] = pass_count_q;
      end
      REG_RUN_STATUS: begin
        read_value = {passes_done, next_step, 5'd0, link_held, draining, running};
      end
      REG_TILE_CTRL: begin
        read_value[2:0] = {tile_clk_en_q, tile_rst_q, clamp_en_q};
        if (reg_write && active)
          status = STATUS_BUSY;
      end
      default: ;
    endcase
  end

  // Answer the request
  // Status and read data keep no reset, so a core reset cannot change them while the ring samples them.
  always_ff @(posedge clk) begin
    if (accept) begin
      reg_status_q <= status;
      reg_rdata_q <= reg_write ? '0 : read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      reg_ack_q <= 1'b0;
    else
      reg_ack_q <= accept || (reg_ack_q && request_sync);
  end

  // Write the run parameters
  always_ff @(posedge clk) begin
    if (rst)
      last_step_q <= '1;
    else if (write_accept && reg_index == REG_LAST_STEP)
      last_step_q <= reg_wdata[STEP_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      pass_count_q <= '0;
    else if (write_accept && reg_index == REG_PASS_COUNT)
      pass_count_q <= reg_wdata[15:0];
  end

  // Write the tile controls while idle
  always_ff @(posedge clk) begin
    if (rst) begin
      clamp_en_q <= 1'b1;
      tile_rst_q <= 1'b1;
      tile_clk_en_q <= 1'b0;
    end else if (write_accept && reg_index == REG_TILE_CTRL && !active) begin
      clamp_en_q <= reg_wdata[0];
      tile_rst_q <= reg_wdata[1];
      tile_clk_en_q <= reg_wdata[2];
    end
  end

  // Pulse start and stop
  always_ff @(posedge clk) begin
    if (rst) begin
      run_start_q <= 1'b0;
      run_stop_q <= 1'b0;
    end else begin
      run_start_q <= write_accept && reg_index == REG_RUN_CTRL && reg_wdata[0] && !active && tiles_ready;
      run_stop_q <= write_accept && reg_index == REG_RUN_CTRL && reg_wdata[1];
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_status = reg_status_q;
  assign reg_rdata = reg_rdata_q;
  assign clamp_en = clamp_en_q;
  assign tile_rst = tile_rst_q;
  assign tile_clk_en = tile_clk_en_q;
  assign run_start = run_start_q;
  assign run_stop = run_stop_q;
  assign last_step = last_step_q;
  assign pass_count = pass_count_q;

endmodule
