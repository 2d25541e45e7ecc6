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

  function automatic bit [31:0] run_status_value(bit running, bit draining, bit [7:0] next_step,
                                                 bit [15:0] passes);
    return {passes, next_step, 6'd0, draining, running};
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
          REG_RUN_STATUS: response.data = run_status_value(running, 0, 0, passes_completed);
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

    // Run that ends after the given number of passes
    function void run_finished(int passes);
      running = 0;
      passes_completed = 16'(passes > 16'hffff ? 16'hffff : passes);
    endfunction

  endclass

endpackage
