// Boolean processor cluster reference model

package bpc_model_pkg;

  import bpc_pkg::*;

  typedef bit [WORD_BITS-1:0] word_t;
  typedef bit [SRAM_BITS-1:0] slice_t;
  typedef bit [SLOT_PITCH-1:0] slot_bits_t;
  typedef bit [EXCHANGE_BITS-1:0] exchange_t;
  typedef bit [ENTRY_BITS-1:0] entry_t;

  typedef struct packed {
    bit [OPERANDS-1:0][2:0] op_bank;
    bit [OPERANDS-1:0][ENTRY_BITS-1:0] op_entry;
    bit [15:0] truth_table;
    bit result_we;
    entry_t result_entry;
    bit import_we;
    bit [5:0] import_src;
    entry_t import_entry;
  } slot_t;

  // Expected answer to one ring request
  typedef struct packed {
    bit answered;
    bit [3:0] status;
    bit [7:0] index;
    bit [31:0] data;
  } response_t;

  localparam int RING_RESPONSE_CYCLES = 40;
  localparam int HOST_TIMEOUT_CYCLES = 64;
  localparam bit [7:0] INTERFACE_VERSION = 8'd1;

  // Link buffer and drain
  localparam int LINK_BUFFER_WORDS = 3;
  localparam int WORD_DELAY_STEPS = 4;
  localparam int DRAIN_STEPS = 5;

  // From the start cycle to the first cycle with link_out_valid, when the buffer starts empty
  localparam int FIRST_WORD_CYCLES = WORD_DELAY_STEPS + 2;

  // Slot fields
  function automatic slot_bits_t encode_slot(slot_t slot);
    slot_bits_t bits = '0;
    for (int k = 0; k < OPERANDS; k++) begin
      bits[OP_BANK_LSB + 3 * k +: 3] = slot.op_bank[k];
      bits[OP_ENTRY_LSB + k * ENTRY_BITS +: ENTRY_BITS] = slot.op_entry[k];
    end
    bits[TRUTH_TABLE_LSB +: 16] = slot.truth_table;
    bits[RESULT_WE_BIT] = slot.result_we;
    bits[RESULT_ENTRY_LSB +: ENTRY_BITS] = slot.result_entry;
    bits[IMPORT_WE_BIT] = slot.import_we;
    bits[IMPORT_SRC_LSB +: 6] = slot.import_src;
    bits[IMPORT_ENTRY_LSB +: ENTRY_BITS] = slot.import_entry;
    return bits;
  endfunction

  function automatic slot_t decode_slot(slot_bits_t bits);
    slot_t slot;
    for (int k = 0; k < OPERANDS; k++) begin
      slot.op_bank[k] = bits[OP_BANK_LSB + 3 * k +: 3];
      slot.op_entry[k] = bits[OP_ENTRY_LSB + k * ENTRY_BITS +: ENTRY_BITS];
    end
    slot.truth_table = bits[TRUTH_TABLE_LSB +: 16];
    slot.result_we = bits[RESULT_WE_BIT];
    slot.result_entry = bits[RESULT_ENTRY_LSB +: ENTRY_BITS];
    slot.import_we = bits[IMPORT_WE_BIT];
    slot.import_src = bits[IMPORT_SRC_LSB +: 6];
    slot.import_entry = bits[IMPORT_ENTRY_LSB +: ENTRY_BITS];
    return slot;
  endfunction

  function automatic word_t encode_word(slot_t slots [SLOTS]);
    word_t word = '0;
    for (int s = 0; s < SLOTS; s++)
      word[s * SLOT_PITCH +: SLOT_PITCH] = encode_slot(slots[s]);
    return word;
  endfunction

  function automatic slot_t word_slot(word_t word, int s);
    return decode_slot(word[s * SLOT_PITCH +: SLOT_PITCH]);
  endfunction

  // Register fields
  function automatic bit [31:0] node_info_value();
    bit [31:0] value;
    value[7:0] = 8'(BANK_DEPTH % 256);
    value[15:8] = 8'(TILES);
    value[23:16] = 8'(SLOTS);
    value[31:24] = INTERFACE_VERSION;
    return value;
  endfunction

  function automatic bit [31:0] run_status_value(bit running, bit draining, bit link_held, bit [7:0] next_step,
                                                 bit [15:0] passes);
    return {passes, next_step, 5'd0, link_held, draining, running};
  endfunction

  function automatic bit is_core_register(bit [7:0] index);
    return index inside {REG_RUN_CTRL, REG_LAST_STEP, REG_PASS_COUNT, REG_RUN_STATUS, REG_TILE_CTRL};
  endfunction

  function automatic bit is_register(bit [7:0] index);
    return index inside {REG_NODE_INFO, REG_RING_STATUS} || is_core_register(index);
  endfunction

  // Ring flits
  function automatic bit [31:0] header(bit [3:0] opcode, bit [5:0] hops, bit [21:0] fields);
    return {opcode, hops, fields};
  endfunction

  function automatic bit [31:0] register_header(bit [3:0] opcode, bit [7:0] index, bit [5:0] hops = 0);
    return header(opcode, hops, {14'd0, index});
  endfunction

  function automatic bit [31:0] program_header(bit [7:0] tile_mask, bit [1:0] slice, bit [7:0] first_step,
                                               bit [5:0] hops = 0);
    return header(OPCODE_PROGRAM, hops, {4'd0, tile_mask, slice, first_step});
  endfunction

  // Hop count is decremented on request headers that pass the node
  function automatic bit [31:0] forwarded_header(bit [31:0] flit);
    if (flit[31:28] == OPCODE_RESPONSE)
      return flit;
    return {flit[31:28], flit[27:22] - 6'd1, flit[21:0]};
  endfunction

  // One ring cycle of ring_in or ring_out: valid and data
  typedef bit [32:0] ring_slot_t;

  // Check the data flit count of a register write, register read or program write
  // Any other opcode counts as not well framed, because the hold-back rule below names only these three.
  function automatic bit well_framed(bit [3:0] opcode, int data_flits);
    case (opcode)
      OPCODE_WRITE: return data_flits == 1;
      OPCODE_READ: return data_flits == 0;
      OPCODE_PROGRAM: return data_flits != 0 && data_flits % 8 == 0;
      default: return 0;
    endcase
  endfunction

  // Ring output around one response of the node, from the idle cycle that ends the request on.
  // The node is ready to send in `ready_cycle`, which is then the idle cycle ahead of the response
  // header, unless the flit arriving in it would cut a passing request right after a well framed part.
  // That flit is forwarded and the response moves one cycle later. ring_out is idle in the cycle before
  // the header and in the cycle after the data flit, and flits that arrive in those four cycles are
  // dropped with the rest of their packets. A packet for this node is dropped while the request is
  // handled and taken from the third cycle after the data flit on.
  class bpc_ring_model;

    ring_slot_t expected [$];
    int header_cycle;
    bit held_back;
    bit one_more;
    int dropped;
    int taken;

    function automatic void respond(int first, ring_slot_t stream [$], int ready_cycle,
                                    bit [31:0] response_header, bit [31:0] response_data);
      bit forwarding;
      bit dropping;
      bit taking;
      bit [3:0] passing_opcode;
      int passing_data;
      expected.delete();
      header_cycle = ready_cycle + 1;
      held_back = 0;
      dropped = 0;
      taken = 0;
      forwarding = 0;
      dropping = 0;
      taking = 0;
      passing_opcode = 0;
      passing_data = 0;

      // Run to the end of the stream and on to the idle cycle after the data flit
      for (int c = first; c < first + stream.size() || c < header_cycle + 3; c++) begin
        ring_slot_t flit;
        ring_slot_t out;
        bit window;
        flit = (c - first < stream.size()) ? stream[c - first] : '0;

        // Hold the response back by one cycle rather than leave a well framed request behind
        if (c == ready_cycle && forwarding && flit[32] && well_framed(passing_opcode, passing_data)) begin
          held_back = 1;
          header_cycle = ready_cycle + 2;
        end
        window = c >= header_cycle - 1 && c <= header_cycle + 2;
        out = '0;

        // Classify the flit by the packet it belongs to
        if (!flit[32]) begin
          forwarding = 0;
          dropping = 0;
          taking = 0;
        end else if (!forwarding && !dropping && !taking) begin
          bit for_node;
          for_node = flit[31:28] != OPCODE_RESPONSE && flit[27:22] == 6'd0;
          if (window || for_node && c < header_cycle + 3)
            dropping = 1;
          else if (for_node) begin
            taking = 1;
            taken++;
          end else begin
            forwarding = 1;
            passing_opcode = flit[31:28];
            passing_data = 0;
            out = {1'b1, forwarded_header(flit[31:0])};
          end
        end else if (forwarding && window) begin
          forwarding = 0;
          dropping = 1;
        end else if (forwarding) begin
          passing_data++;
          out = flit;
        end
        if (flit[32] && dropping)
          dropped++;

        if (c == header_cycle)
          out = {1'b1, response_header};
        if (c == header_cycle + 1)
          out = {1'b1, response_data};
        expected.push_back(out);
      end
    endfunction

    // Ring output through a ring reset that acts from `reset_cycle`, for a stream of packets for other nodes
    // that starts no packet after the reset. The flit that arrives at the reset's first edge is forwarded
    // only where it would otherwise cut the passing request right after a well framed part, and ring_out
    // is idle from then on.
    function automatic void reset_cut(int first, ring_slot_t stream [$], int reset_cycle);
      bit forwarding;
      bit [3:0] passing_opcode;
      int passing_data;
      expected.delete();
      one_more = 0;
      forwarding = 0;
      passing_opcode = 0;
      passing_data = 0;
      foreach (stream[i]) begin
        ring_slot_t flit;
        ring_slot_t out;
        int c;
        flit = stream[i];
        out = '0;
        c = first + i;
        if (c < reset_cycle) begin
          if (!flit[32]) begin
            forwarding = 0;
          end else if (!forwarding) begin
            forwarding = 1;
            passing_opcode = flit[31:28];
            passing_data = 0;
            out = {1'b1, forwarded_header(flit[31:0])};
          end else begin
            passing_data++;
            out = flit;
          end
        end else if (c == reset_cycle && forwarding && flit[32] && well_framed(passing_opcode, passing_data)) begin
          one_more = 1;
          out = flit;
        end
        expected.push_back(out);
      end
    endfunction

  endclass

  class bpc_model;

    word_t program_word [TILES][STEPS];
    bit bank [TILES][SLOTS][BANK_DEPTH];
    bit saved_bank [TILES][SLOTS][BANK_DEPTH];
    exchange_t words [$];

    // Register state
    bit core_out_of_reset;
    bit [7:0] framing_count;
    bit [7:0] dropped_count;
    bit [7:0] last_step;
    bit [15:0] pass_count;
    bit [2:0] tile_ctrl;
    bit running;
    bit [15:0] passes_completed;
    bit link_held;

    function new();
      clear_program();
      clear_banks();
      saved_bank = bank;
      words.delete();
      ring_reset();
      core_reset();
    endfunction

    function void clear_program();
      for (int t = 0; t < TILES; t++)
        for (int n = 0; n < STEPS; n++)
          program_word[t][n] = '0;
    endfunction

    function void clear_banks();
      for (int t = 0; t < TILES; t++)
        for (int s = 0; s < SLOTS; s++)
          for (int e = 0; e < BANK_DEPTH; e++)
            bank[t][s][e] = 1'b0;
    endfunction

    // Bank state kept aside for a run whose length is known only at its end
    function void save_banks();
      saved_bank = bank;
    endfunction

    function void restore_banks();
      bank = saved_bank;
    endfunction

    function void ring_reset();
      framing_count = 0;
      dropped_count = 0;
    endfunction

    // Core reset also holds the tiles in reset, which clears the banks
    function void core_reset();
      last_step = 8'hff;
      pass_count = 0;
      tile_ctrl = 3'h3;
      running = 0;
      passes_completed = 0;
      link_held = 0;
      clear_banks();
    endfunction

    // Program write of consecutive words into one slice of the masked tiles
    function void write_program(bit [7:0] tile_mask, int slice, int first_step, slice_t data [$]);
      for (int j = 0; j < data.size(); j++)
        for (int t = 0; t < TILES; t++)
          if (tile_mask[t])
            program_word[t][(first_step + j) % STEPS][slice * SRAM_BITS +: SRAM_BITS] = data[j];
    endfunction

    function slice_t program_slice(int t, int step, int slice);
      return program_word[t][step][slice * SRAM_BITS +: SRAM_BITS];
    endfunction

    function bit read_entry(int t, int b, int entry);
      if (entry >= BANK_DEPTH)
        return 1'b0;
      return bank[t][b][entry];
    endfunction

    // Results of one step from the banks as they stand
    function exchange_t evaluate(int step);
      exchange_t result = '0;
      for (int t = 0; t < TILES; t++) begin
        slot_t slots [SLOTS];
        int port_entry [SLOTS][OPERANDS];

        for (int s = 0; s < SLOTS; s++)
          slots[s] = word_slot(program_word[t][step], s);

        // Merge the entries of slots that share a read port
        for (int b = 0; b < SLOTS; b++)
          for (int k = 0; k < OPERANDS; k++) begin
            port_entry[b][k] = 0;
            for (int s = 0; s < SLOTS; s++)
              if (slots[s].op_bank[k] == 3'(b))
                port_entry[b][k] = port_entry[b][k] | int'(slots[s].op_entry[k]);
          end

        for (int s = 0; s < SLOTS; s++) begin
          bit [3:0] operand;
          for (int k = 0; k < OPERANDS; k++) begin
            int b = int'(slots[s].op_bank[k]);
            operand[k] = read_entry(t, b, port_entry[b][k]);
          end
          result[8 * t + s] = slots[s].truth_table[operand];
        end
      end
      return result;
    endfunction

    // Writes of one step, result after import so that the result wins on a shared entry
    function void write_back(int step, exchange_t result, exchange_t imported);
      for (int t = 0; t < TILES; t++)
        for (int s = 0; s < SLOTS; s++) begin
          slot_t slot = word_slot(program_word[t][step], s);
          if (slot.import_we && int'(slot.import_entry) < BANK_DEPTH)
            bank[t][s][slot.import_entry] = imported[slot.import_src];
          if (slot.result_we && int'(slot.result_entry) < BANK_DEPTH)
            bank[t][s][slot.result_entry] = result[8 * t + s];
        end
    endfunction

    // Run the given sequence of steps from the current banks; words holds every exchange word
    function void run_steps(int steps [$]);
      bit pending;
      int pending_step;
      exchange_t pending_result;
      exchange_t pending_import;

      words.delete();
      pending = 0;
      pending_step = 0;
      pending_result = '0;
      pending_import = '0;
      for (int n = 0; n < steps.size(); n++) begin
        exchange_t result = evaluate(steps[n]);
        exchange_t imported = (n >= 3) ? words[n - 3] : '0;

        // Step n reads before step n-1 writes
        if (pending)
          write_back(pending_step, pending_result, pending_import);
        pending = 1;
        pending_step = steps[n];
        pending_result = result;
        pending_import = imported;
        words.push_back(result);
      end
      if (pending)
        write_back(pending_step, pending_result, pending_import);
    endfunction

    // Passes of steps 0 to the last step; pass lengths may change at a boundary
    function void run_passes(int last_steps [$]);
      int steps [$];
      foreach (last_steps[p])
        for (int n = 0; n <= last_steps[p]; n++)
          steps.push_back(n);
      run_steps(steps);
    endfunction

    function void run(int last, int passes);
      int last_steps [$];
      for (int p = 0; p < passes; p++)
        last_steps.push_back(last);
      run_passes(last_steps);
    endfunction

    // Register access and its answer; state changes only where the request is carried out
    function response_t register_access(bit [3:0] opcode, bit [7:0] index, int data_flits,
                                        bit [31:0] value);
      response_t response;
      response.answered = 1;
      response.status = STATUS_OK;
      response.index = index;
      response.data = 0;

      if (opcode != OPCODE_WRITE && opcode != OPCODE_READ) begin
        response.status = STATUS_BAD_REQUEST;
        return response;
      end
      if (opcode == OPCODE_WRITE && data_flits != 1 || opcode == OPCODE_READ && data_flits != 0) begin
        response.status = STATUS_FRAMING;
        if (framing_count != 8'hff)
          framing_count++;
        return response;
      end
      if (!is_register(index)) begin
        response.status = STATUS_BAD_REQUEST;
        return response;
      end
      if (is_core_register(index) && !core_out_of_reset) begin
        response.status = STATUS_CORE_RESET;
        return response;
      end

      if (opcode == OPCODE_READ) begin
        case (index)
          REG_NODE_INFO: response.data = node_info_value();
          REG_RING_STATUS: response.data = {8'd0, dropped_count, framing_count, 7'd0, core_out_of_reset};
          REG_LAST_STEP: response.data = {24'd0, last_step};
          REG_PASS_COUNT: response.data = {16'd0, pass_count};
          REG_RUN_STATUS: response.data = run_status_value(running, 0, link_held, 0, passes_completed);
          REG_TILE_CTRL: response.data = {29'd0, tile_ctrl};
          default: response.data = 0;
        endcase
        return response;
      end

      case (index)
        REG_RING_STATUS: begin
          framing_count = 0;
          dropped_count = 0;
        end
        REG_RUN_CTRL: begin
          if (value[0] && !running) begin
            if (tile_ctrl != 3'h4)
              response.status = STATUS_BUSY;
            else
              running = 1;
          end
        end
        REG_LAST_STEP: last_step = value[7:0];
        REG_PASS_COUNT: pass_count = value[15:0];
        REG_TILE_CTRL: begin
          if (running)
            response.status = STATUS_BUSY;
          else
            tile_ctrl = value[2:0];

          // Tile reset with the tile clock on clears the banks
          if (!running && value[1] && value[2])
            clear_banks();
        end
        default: ;
      endcase
      return response;
    endfunction

    // Program write answer; complete words are written unless the state refuses the packet
    function response_t program_access(bit [7:0] tile_mask, int slice, int first_step, slice_t data [$],
                                       int data_flits);
      response_t response;
      response.answered = 1;
      response.status = STATUS_OK;
      response.index = 8'(first_step);
      response.data = 0;

      if (data_flits == 0 || data_flits % 8 != 0) begin
        response.status = STATUS_FRAMING;
        if (framing_count != 8'hff)
          framing_count++;
        if (!core_out_of_reset || running)
          return response;
      end else if (!core_out_of_reset) begin
        response.status = STATUS_CORE_RESET;
        return response;
      end else if (running) begin
        response.status = STATUS_BUSY;
        return response;
      end
      write_program(tile_mask, slice, first_step, data);
      return response;
    endfunction

    // Run that ends after the given number of passes, with link_held as the link buffer model gives it
    function void run_finished(int passes, bit held);
      running = 0;
      passes_completed = 16'(passes > 16'hffff ? 16'hffff : passes);
      link_held = held;
    endfunction

  endclass

  // Link buffer and step issue of one run and its drain, one core cycle at a time. Index 0 is the
  // start cycle, in which the sequencer has step 0 to issue.
  class bpc_link_model;

    // Per cycle: state in the cycle, and link_held as a read in that cycle returns it
    bit valid [$];
    bit issued [$];
    bit held [$];
    int buffered [$];
    int steps_issued [$];

    int first_hold;
    int holds;
    int drain_end;
    bit final_held;
    string fault;

    function automatic void replay(int steps, int start_words, bit held_before, bit ready [$]);
      bit pipe [$];
      bit issue_now;
      bit link_held;
      int words;
      int to_issue;
      int issued_count;

      valid.delete();
      issued.delete();
      held.delete();
      buffered.delete();
      steps_issued.delete();
      first_hold = -1;
      holds = 0;
      drain_end = -1;
      fault = "";

      // Drain steps leave the exchange path with no word in it
      repeat (WORD_DELAY_STEPS)
        pipe.push_back(1'b0);
      issue_now = 0;
      link_held = held_before;
      words = start_words;
      to_issue = steps + DRAIN_STEPS;
      issued_count = 0;

      foreach (ready[c]) begin
        bit hold;
        bit issue_next;
        bit enter;
        bit leave;
        hold = 0;
        issue_next = 0;
        enter = 0;

        // Issue of the next step, decided in this cycle
        if (to_issue > 0) begin
          hold = words == LINK_BUFFER_WORDS || words == LINK_BUFFER_WORDS - 1 && issue_now;
          issue_next = !hold;
        end

        // Word of the fourth step before the one issued now
        if (issue_now) begin
          enter = pipe.pop_front();
          pipe.push_back(issued_count < steps);
          issued_count++;
          if (to_issue == 0 && drain_end < 0)
            drain_end = c;
        end
        leave = words > 0 && ready[c];

        valid.push_back(words > 0);
        issued.push_back(issue_now);
        held.push_back(link_held);
        buffered.push_back(words);
        steps_issued.push_back(issued_count);

        words = words + int'(enter) - int'(leave);
        if (words > LINK_BUFFER_WORDS && fault == "")
          fault = $sformatf("buffer of %0d words in cycle %0d", words, c);

        // The start clears the bit at the end of its cycle, unless that cycle holds
        if (hold) begin
          holds++;
          if (first_hold < 0)
            first_hold = c;
        end
        link_held = (c == 0) ? hold : link_held | hold;
        if (issue_next)
          to_issue--;
        issue_now = issue_next;
      end
      final_held = link_held;
      if (drain_end < 0 && fault == "")
        fault = $sformatf("drain not over after %0d cycles", ready.size());
    endfunction

    // Value read in a cycle, including cycles after the replay
    function automatic bit held_in(int c);
      if (c >= held.size())
        return final_held;
      return held[c < 0 ? 0 : c];
    endfunction

  endclass

endpackage
