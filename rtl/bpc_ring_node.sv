// Register ring node

module bpc_ring_node
  import bpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [31:0]          ring_in_data,
  input  logic                 ring_in_valid,
  output logic [31:0]          ring_out_data,
  output logic                 ring_out_valid,
  input  logic                 core_in_reset,
  output logic                 reg_req,
  output logic                 reg_write,
  output logic [7:0]           reg_index,
  output logic [31:0]          reg_wdata,
  input  logic                 reg_ack,
  input  logic [3:0]           reg_status,
  input  logic [31:0]          reg_rdata,
  output logic                 prog_req,
  output logic [TILES-1:0]     prog_mask,
  output logic [1:0]           prog_slice,
  output logic [STEP_BITS-1:0] prog_step,
  output logic [SRAM_BITS-1:0] prog_data,
  input  logic                 prog_ack,
  input  logic [3:0]           prog_status
);

  localparam logic [31:0] NODE_INFO = {8'd1, 8'(SLOTS), 8'(TILES), 8'(BANK_DEPTH % 256)};
  localparam int FLITS_PER_WORD = SRAM_BITS / 32;
  localparam logic [2:0] LAST_FLIT = 3'(FLITS_PER_WORD - 1);

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_PASS,
    PACKET_TAKE,
    PACKET_DROP
  } packet_t;

  typedef enum logic [2:0] {
    HANDLER_RECEIVE,
    HANDLER_WAIT,
    HANDLER_LEAD,
    HANDLER_HEADER,
    HANDLER_DATA,
    HANDLER_TRAIL
  } handler_t;

  logic                          core_reset_sync;
  logic                          reg_ack_sync;
  logic                          prog_ack_sync;

  packet_t                       packet_q;
  packet_t                       packet_next;
  handler_t                      handler_q;
  logic                          sending;
  logic                          responding;
  logic                          in_request;
  logic                          in_for_node;
  logic                          take_header;
  logic                          take_data;
  logic                          request_end;
  logic                          pass_write_q;
  logic                          pass_read_q;
  logic                          pass_program_q;
  logic [2:0]                    pass_flits_q;
  logic                          pass_words_q;
  logic                          pass_framed;
  logic                          extend_lead;
  logic                          extend_reset;

  logic                          write_q;
  logic                          read_q;
  logic                          program_q;
  logic [7:0]                    request_index_q;
  logic [TILES-1:0]              prog_mask_q;
  logic [1:0]                    prog_slice_q;
  logic [STEP_BITS-1:0]          prog_step_q;
  logic [2:0]                    flit_count_q;
  logic                          words_q;
  logic                          framing_error;
  logic                          ring_register;
  logic                          core_register;
  logic                          known_index;
  logic                          clear_counts;

  logic [32*(FLITS_PER_WORD-1)-1:0] collect_q;
  logic [SRAM_BITS-1:0]          hold_q;
  logic                          word_done;

  logic                          core_pending_q;
  logic                          transfer_idle;
  logic                          issue;
  logic                          reg_req_q;
  logic                          prog_req_q;
  logic                          reg_done;
  logic                          prog_done;
  logic                          core_stop;

  logic [3:0]                    status_q;
  logic [3:0]                    header_status;
  logic [31:0]                   response_data_q;
  logic [31:0]                   ring_read_value;
  logic [7:0]                    framing_count_q;
  logic [7:0]                    dropped_count_q;
  logic                          reset_discard_q;

  logic [31:0]                   forward_data;
  logic [31:0]                   ring_out_data_q;
  logic                          ring_out_valid_q;

  // Synchronize the core side levels
  bpc_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (core_in_reset),
    .sync_out (core_reset_sync)
  );

  bpc_sync u_reg_ack_sync (
    .clk      (clk),
    .async_in (reg_ack),
    .sync_out (reg_ack_sync)
  );

  bpc_sync u_prog_ack_sync (
    .clk      (clk),
    .async_in (prog_ack),
    .sync_out (prog_ack_sync)
  );

  // Classify the incoming flit
  assign in_request = ring_in_data[31:28] != OPCODE_RESPONSE;
  assign in_for_node = in_request && (ring_in_data[27:22] == 6'd0);
  assign sending = (handler_q == HANDLER_HEADER) || (handler_q == HANDLER_DATA);

  // Track the framing of a passing packet
  // The count is of data flits already forwarded, so it stands for the part that a cut would leave.
  always_ff @(posedge clk) begin
    if (packet_q == PACKET_IDLE) begin
      pass_write_q <= ring_in_data[31:28] == OPCODE_WRITE;
      pass_read_q <= ring_in_data[31:28] == OPCODE_READ;
      pass_program_q <= ring_in_data[31:28] == OPCODE_PROGRAM;
      pass_flits_q <= '0;
      pass_words_q <= 1'b0;
    end else if (ring_in_valid) begin
      pass_flits_q <= pass_flits_q + 3'd1;
      pass_words_q <= pass_words_q || (pass_flits_q == LAST_FLIT);
    end
  end

  assign pass_framed = (pass_read_q && !pass_words_q && (pass_flits_q == 3'd0))
                    || (pass_write_q && !pass_words_q && (pass_flits_q == 3'd1))
                    || (pass_program_q && pass_words_q && (pass_flits_q == 3'd0));

  // Forward one more flit before the lead cycle if the cut would leave a well framed request
  // Its destination would otherwise carry out a request that was never sent whole. The extra flit
  // makes the forwarded part badly framed, so this happens at most once a response.
  assign extend_lead = (handler_q == HANDLER_LEAD) && (packet_q == PACKET_PASS) && ring_in_valid && pass_framed;

  // Keep ring_out idle for one cycle on each side of a response
  // Flits that arrive in those cycles are dropped with the rest of their packets, so the response
  // never joins a packet that passes before or after it.
  assign responding = sending || ((handler_q == HANDLER_LEAD) && !extend_lead) || (handler_q == HANDLER_TRAIL);

  // Track packet framing
  always_comb begin
    packet_next = packet_q;
    if (!ring_in_valid)
      packet_next = PACKET_IDLE;
    else if (responding)
      packet_next = PACKET_DROP;
    else if (packet_q == PACKET_IDLE) begin
      if (!in_for_node)
        packet_next = PACKET_PASS;
      else if (handler_q == HANDLER_RECEIVE)
        packet_next = PACKET_TAKE;
      else
        packet_next = PACKET_DROP;
    end
  end

  // Discard the rest of a packet cut by reset
  always_ff @(posedge clk) begin
    if (rst)
      packet_q <= PACKET_DROP;
    else
      packet_q <= packet_next;
  end

  assign take_header = (packet_q == PACKET_IDLE) && (packet_next == PACKET_TAKE);
  assign take_data = (packet_q == PACKET_TAKE) && ring_in_valid;
  assign request_end = (packet_q == PACKET_TAKE) && !ring_in_valid;

  // Capture the request header
  always_ff @(posedge clk) begin
    if (take_header) begin
      write_q <= ring_in_data[31:28] == OPCODE_WRITE;
      read_q <= ring_in_data[31:28] == OPCODE_READ;
      program_q <= ring_in_data[31:28] == OPCODE_PROGRAM;
      request_index_q <= ring_in_data[7:0];
      prog_mask_q <= ring_in_data[17:10];
      prog_slice_q <= ring_in_data[9:8];
    end
  end

  // Count data flits
  always_ff @(posedge clk) begin
    if (take_header) begin
      flit_count_q <= '0;
      words_q <= 1'b0;
    end else if (take_data) begin
      flit_count_q <= flit_count_q + 3'd1;
      words_q <= words_q || (flit_count_q == LAST_FLIT);
    end
  end

  // Check the packet length
  always_comb begin
    framing_error = 1'b0;
    if (write_q)
      framing_error = words_q || (flit_count_q != 3'd1);
    else if (read_q)
      framing_error = words_q || (flit_count_q != 3'd0);
    else if (program_q)
      framing_error = !words_q || (flit_count_q != 3'd0);
  end

  assign ring_register = request_index_q[7:1] == 7'd0;
  assign core_register = (request_index_q >= REG_RUN_CTRL) && (request_index_q <= REG_TILE_CTRL);
  assign clear_counts = request_end && write_q && !framing_error && (request_index_q == REG_RING_STATUS);

  // Shift in the first seven flits of a word
  // The shift runs every cycle, because the flits of a packet are back to back.
  always_ff @(posedge clk) begin
    collect_q <= {ring_in_data, collect_q[32*(FLITS_PER_WORD-1)-1:32]};
  end

  assign word_done = take_data && program_q && (flit_count_q == LAST_FLIT);

  // Load a whole word or a register value
  // The hold register and the header fields have no reset, because the core may still be sampling them
  // when a ring reset arrives.
  always_ff @(posedge clk) begin
    if (word_done || (take_data && write_q))
      hold_q <= {ring_in_data, collect_q};
  end

  // Step through the words of a program write
  always_ff @(posedge clk) begin
    if (take_header)
      prog_step_q <= ring_in_data[7:0];
    else if (prog_done)
      prog_step_q <= prog_step_q + 1'b1;
  end

  // Track the handshakes
  // A transfer must end within 7 ring cycles, so that the hold register is free for the next word.
  // With req rising at ring edge r0, the core acks within 4 ns, the node drops req at r3 and sees ack
  // low at r5, and metastability adds at most one cycle.
  assign transfer_idle = !reg_req_q && !reg_ack_sync && !prog_req_q && !prog_ack_sync;
  assign issue = (handler_q == HANDLER_WAIT) && transfer_idle && core_pending_q;
  assign reg_done = reg_req_q && reg_ack_sync && !core_reset_sync;
  assign prog_done = prog_req_q && prog_ack_sync && !core_reset_sync;
  assign core_stop = core_reset_sync && (reg_req_q || prog_req_q || issue || word_done);

  // Request a core register access
  always_ff @(posedge clk) begin
    if (rst)
      reg_req_q <= 1'b0;
    else if (issue && !core_reset_sync)
      reg_req_q <= 1'b1;
    else if (reg_ack_sync || core_reset_sync)
      reg_req_q <= 1'b0;
  end

  // Request a program word write
  always_ff @(posedge clk) begin
    if (rst)
      prog_req_q <= 1'b0;
    else if (word_done && (status_q == STATUS_OK) && !core_reset_sync)
      prog_req_q <= 1'b1;
    else if (prog_ack_sync || core_reset_sync)
      prog_req_q <= 1'b0;
  end

  // Hold a core access until the handshakes are idle
  always_ff @(posedge clk) begin
    if (rst)
      core_pending_q <= 1'b0;
    else if (request_end)
      core_pending_q <= (write_q || read_q) && !framing_error && core_register;
    else if (issue)
      core_pending_q <= 1'b0;
  end

  // Sequence the request and its response
  always_ff @(posedge clk) begin
    if (rst)
      handler_q <= HANDLER_RECEIVE;
    else begin
      case (handler_q)
        HANDLER_RECEIVE: begin
          if (request_end)
            handler_q <= HANDLER_WAIT;
        end
        HANDLER_WAIT: begin
          if (transfer_idle && !core_pending_q)
            handler_q <= HANDLER_LEAD;
        end
        HANDLER_LEAD: begin
          if (!extend_lead)
            handler_q <= HANDLER_HEADER;
        end
        HANDLER_HEADER: begin
          handler_q <= HANDLER_DATA;
        end
        HANDLER_DATA: begin
          handler_q <= HANDLER_TRAIL;
        end
        default: begin
          handler_q <= HANDLER_RECEIVE;
        end
      endcase
    end
  end

  // Refuse unknown opcodes, register indices and slice 3
  // The map is decoded here, so that a core reset never turns an unknown index into CORE_RESET.
  assign known_index = (ring_in_data[7:1] == 7'd0) || ((ring_in_data[7:0] >= REG_RUN_CTRL) && (ring_in_data[7:0] <= REG_TILE_CTRL));

  always_comb begin
    case (ring_in_data[31:28])
      OPCODE_WRITE, OPCODE_READ:
        header_status = known_index ? STATUS_OK : STATUS_BAD_REQUEST;
      OPCODE_PROGRAM:
        header_status = (ring_in_data[9:8] == 2'd3) ? STATUS_BAD_REQUEST : STATUS_OK;
      default:
        header_status = STATUS_BAD_REQUEST;
    endcase
  end

  // Keep the first outcome of a request
  // A cut packet overrides it, because a word still in flight can report after the packet ends.
  always_ff @(posedge clk) begin
    if (take_header)
      status_q <= header_status;
    else if (request_end && framing_error)
      status_q <= STATUS_FRAMING;
    else if (status_q == STATUS_OK) begin
      if (core_stop)
        status_q <= STATUS_CORE_RESET;
      else if (prog_done)
        status_q <= prog_status;
      else if (reg_done)
        status_q <= reg_status;
    end
  end

  // Read the ring registers
  always_comb begin
    ring_read_value = '0;
    if (read_q && !framing_error && request_index_q == REG_NODE_INFO)
      ring_read_value = NODE_INFO;
    else if (read_q && !framing_error && request_index_q == REG_RING_STATUS)
      ring_read_value = {8'd0, dropped_count_q, framing_count_q, 7'd0, !core_reset_sync};
  end

  // Capture the response value
  always_ff @(posedge clk) begin
    if (request_end)
      response_data_q <= ring_read_value;
    else if (reg_done)
      response_data_q <= reg_rdata;
  end

  // Count framing errors and dropped flits
  always_ff @(posedge clk) begin
    if (rst || clear_counts)
      framing_count_q <= '0;
    else if (request_end && framing_error && framing_count_q != 8'hff)
      framing_count_q <= framing_count_q + 8'd1;
  end

  // Flits discarded after a reset until the first idle cycle are not counted
  always_ff @(posedge clk) begin
    if (rst)
      reset_discard_q <= 1'b1;
    else if (!ring_in_valid)
      reset_discard_q <= 1'b0;
  end

  // Count every flit a response cuts off, up to the end of its packet
  always_ff @(posedge clk) begin
    if (rst || clear_counts)
      dropped_count_q <= '0;
    else if (ring_in_valid && packet_next == PACKET_DROP && !reset_discard_q && dropped_count_q != 8'hff)
      dropped_count_q <= dropped_count_q + 8'd1;
  end

  // Decrement the hop count of a passing request
  always_comb begin
    forward_data = ring_in_data;
    if (packet_q == PACKET_IDLE && in_request)
      forward_data[27:22] = ring_in_data[27:22] - 6'd1;
  end

  // Forward one more flit at the first reset edge if the cut would leave a well framed request
  // The reset cuts a passing request as a response does, so the same rule applies. The reset then
  // sends packet_q to PACKET_DROP, so this happens at most once a reset.
  assign extend_reset = (packet_q == PACKET_PASS) && ring_in_valid && pass_framed;

  // Drive the ring output
  always_ff @(posedge clk) begin
    if (rst)
      ring_out_valid_q <= extend_reset;
    else
      ring_out_valid_q <= sending || (packet_next == PACKET_PASS);
  end

  always_ff @(posedge clk) begin
    case (handler_q)
      HANDLER_HEADER:
        ring_out_data_q <= {OPCODE_RESPONSE, 6'd0, 10'd0, status_q, request_index_q};
      HANDLER_DATA:
        ring_out_data_q <= response_data_q;
      default:
        ring_out_data_q <= forward_data;
    endcase
  end

  assign ring_out_data = ring_out_data_q;
  assign ring_out_valid = ring_out_valid_q;
  assign reg_req = reg_req_q;
  assign reg_write = write_q;
  assign reg_index = request_index_q;
  assign reg_wdata = hold_q[SRAM_BITS-1 -: 32];
  assign prog_req = prog_req_q;
  assign prog_mask = prog_mask_q;
  assign prog_slice = prog_slice_q;
  assign prog_step = prog_step_q;
  assign prog_data = hold_q;

endmodule
