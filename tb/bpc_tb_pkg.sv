// Cluster testbench environment

package bpc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import bpc_pkg::*;
  import bpc_model_pkg::*;

  localparam real RING_PERIOD_NS = 8.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam real RESET_NS = 40.0;
  localparam real LONG_RESET_NS = 600.0;
  localparam int WATCHDOG_NS = 2_000_000;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_AFTER_VALID = 3;
  localparam int READY_STRETCH = 4;
  localparam int READY_CREDIT = 5;
  localparam int READY_GAP = 6;

  localparam int PLAN_WORKLOAD = 0;
  localparam int PLAN_MIXED = 1;
  localparam int PLAN_COLLIDE = 2;

  localparam int SHARE_NONE = 0;
  localparam int SHARE_UPPER = 1;
  localparam int SHARE_ALL = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  // Words a stalled cluster can hold ahead of the link, with margin
  localparam int STEP_SLACK = 12;

  typedef bit [31:0] flit_queue_t [$];
  typedef int int_queue_t [$];
  typedef slice_t slice_queue_t [$];

  typedef struct packed {
    int cycle;
    bit [31:0] data;
  } flit_t;

  typedef struct packed {
    bit answered;
    bit [31:0] header;
    bit [31:0] data;
    int latency;
  } reply_t;

  // RUN_STATUS read during a traced run, with the core cycles of the request's end and of the answer
  typedef struct packed {
    int request_end;
    int answered;
    bit [31:0] value;
  } status_read_t;

  class bpc_tb_env;

    // Last answer seen by the register tasks
    reply_t last_reply;

    // Results
    virtual bpc_tb_if bus;
    bpc_model model;
    string test_name;
    int checks;
    int errors;

    function automatic void fail(string message);
      errors++;
      $display("BENCH FAIL at %0.3f ns in %s: %s", $realtime, test_name, message);
      $error("%s", message);
    endfunction

    // Small values are also given in decimal, because most of them are counts
    function automatic void check(string what, logic [63:0] actual, logic [63:0] expected);
      checks++;
      if (actual === expected)
        return;
      if (actual[63:16] === '0 && expected[63:16] === '0)
        fail($sformatf("%s: expected %0h (%0d), actual %0h (%0d)", what, expected, expected, actual, actual));
      else
        fail($sformatf("%s: expected %0h, actual %0h", what, expected, actual));
    endfunction

    function automatic void check_true(string what, bit condition);
      checks++;
      if (!condition)
        fail(what);
    endfunction

    function automatic void note(string message);
      $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
    endfunction

    // Input pins, applied by the interface
    function automatic void set_ready(bit ready);
      bus.link_out_ready_set = ready;
      ->bus.inputs_set;
    endfunction

    function automatic void set_ring_in(bit valid, bit [31:0] data);
      bus.ring_in_valid_set = valid;
      bus.ring_in_data_set = data;
      ->bus.inputs_set;
    endfunction

    // A core reset ends the traced run, whose bit it clears
    function automatic void set_resets(int kind, bit level);
      if (kind != RESET_RING && !level)
        link_trace_on = 0;
      if (kind != RESET_RING)
        bus.rst_core_n_set = level;
      if (kind != RESET_CORE)
        bus.rst_ring_n_set = level;
      ->bus.inputs_set;
    endfunction

    // Link block
    int ready_mode;
    int ready_percent;
    int ready_hold;
    int ready_wait;
    int ready_stretch;
    int ready_grant;
    int ready_taken;
    int gap_base;
    int gap_word;
    int gap_cycle;
    int gap_length;
    bit gap_early;
    bit gap_begun;
    int gap_left;
    int gap_first_cycle;

    // Gap anchored to word `word` of the run that starts next, or to core cycle `cycle` if word is -1
    function automatic void set_gap(int word, int length, bit early = 0, int cycle = -1);
      gap_base = link_count;
      gap_word = word;
      gap_cycle = cycle;
      gap_length = length;
      gap_early = early;
      gap_begun = 0;
      gap_left = 0;
      gap_first_cycle = -1;
      ready_mode = READY_GAP;
    endfunction

    task automatic link_block();
      forever begin
        @(posedge bus.clk_core);
        case (ready_mode)
          READY_HIGH:
            set_ready(1'b1);
          // Change ready 0.3 ns after the edge, as a link block with its input delay would
          READY_RANDOM: begin
            #(0.3);
            set_ready($urandom_range(99) < ready_percent);
          end

          // Raise ready only after valid has been seen, and drop it after each transfer
          READY_AFTER_VALID: begin
            if (bus.link_out_ready && bus.link_out_valid === 1'b1) begin
              set_ready(1'b0);
              ready_wait = $urandom_range(3);
            end else if (bus.link_out_valid === 1'b1) begin
              if (ready_wait == 0)
                set_ready(1'b1);
              else
                ready_wait--;
            end
          end

          READY_STRETCH: begin
            if (ready_hold == 0) begin
              set_ready(!bus.link_out_ready);
              ready_hold = $urandom_range(ready_stretch);
            end else begin
              ready_hold--;
            end
          end

          // Take exactly the granted number of words
          READY_CREDIT: begin
            if (bus.link_out_ready && bus.link_out_valid === 1'b1)
              ready_taken++;
            set_ready(ready_taken < ready_grant);
          end

          // Ready high but for one gap, which begins in the cycle in which a given word of the run
          // is on the link, or in a given core cycle. With gap_early, ready is also low before it.
          READY_GAP: begin
            #(0.3);
            if (!gap_begun && (gap_word >= 0 ? bus.link_out_valid === 1'b1 && link_count - gap_base == gap_word
                                             : bus.core_cycle == gap_cycle)) begin
              gap_begun = 1;
              gap_left = gap_length;
              gap_first_cycle = bus.core_cycle;
            end
            if (gap_begun) begin
              set_ready(gap_left == 0);
              if (gap_left > 0)
                gap_left--;
            end else begin
              set_ready(!gap_early);
            end
          end

          default:
            set_ready(1'b0);
        endcase
      end
    endtask

    // Link monitor
    exchange_t link_expected [$];
    exchange_t link_captured [$];

    // Valid and ready of every core cycle from the trace's first cycle on
    bit link_trace_on;
    int link_trace_first;
    bit trace_valid [$];
    bit trace_ready [$];
    bit link_check_on;
    bit link_capture_on;
    int link_count;
    int link_first_cycle;
    int link_last_cycle;
    realtime link_first_ns;
    realtime link_last_ns;

    task automatic link_monitor();
      bit pending;
      logic [63:0] pending_data;
      int reset_age;
      pending = 0;
      pending_data = '0;
      reset_age = 0;
      forever begin
        @(posedge bus.clk_core);
        if (link_check_on) begin
          if (bus.link_out_valid !== 1'b0 && bus.link_out_valid !== 1'b1) begin
            fail("link_out_valid is unknown");
          end else begin
            if (reset_age >= 4) begin
              checks++;
              if (bus.link_out_valid)
                fail("link_out_valid is 1 while the core is in reset");
            end

            // Once valid, the word stays until it is taken
            if (pending && bus.rst_core_n === 1'b1) begin
              checks++;
              if (bus.link_out_valid !== 1'b1 || bus.link_out_data !== pending_data)
                fail($sformatf("link word %0h withdrawn or changed to %0h (valid %b) before it was taken",
                               pending_data, bus.link_out_data, bus.link_out_valid));
            end

            if (bus.link_out_valid && bus.link_out_ready) begin
              link_count++;
              if (link_first_cycle < 0) begin
                link_first_cycle = bus.core_cycle;
                link_first_ns = $realtime;
              end
              link_last_cycle = bus.core_cycle;
              link_last_ns = $realtime;
              if (link_capture_on) begin
                link_captured.push_back(bus.link_out_data);
              end else if (link_expected.size() == 0) begin
                fail($sformatf("link word %0h added after the last expected word", bus.link_out_data));
              end else begin
                exchange_t expected;
                expected = link_expected.pop_front();
                check($sformatf("link word %0d", link_count), bus.link_out_data, expected);
              end
            end
          end
        end
        if (link_trace_on) begin
          if (trace_valid.size() == 0)
            link_trace_first = bus.core_cycle;
          trace_valid.push_back(bus.link_out_valid === 1'b1);
          trace_ready.push_back(bus.link_out_ready === 1'b1);
        end
        pending = link_check_on && bus.rst_core_n === 1'b1 && bus.link_out_valid === 1'b1
                  && bus.link_out_ready !== 1'b1;
        pending_data = bus.link_out_data;
        reset_age = (bus.rst_core_n !== 1'b1) ? reset_age + 1 : 0;
      end
    endtask

    // Outputs come from flip-flops, so they change only at an edge of their own clock
    task automatic link_change_monitor();
      forever begin
        @(bus.link_out_valid or bus.link_out_data);
        if (link_check_on && $realtime != bus.core_edge_time)
          fail($sformatf("link output changed %0.3f ns after the core clock edge",
                         $realtime - bus.core_edge_time));
      end
    endtask

    task automatic ring_change_monitor();
      forever begin
        @(bus.ring_out_valid or bus.ring_out_data);
        if (ring_check_on && $realtime != bus.ring_edge_time)
          fail($sformatf("ring output changed %0.3f ns after the ring clock edge",
                         $realtime - bus.ring_edge_time));
      end
    endtask

    // Ring monitor
    flit_t ring_log [$];
    bit ring_check_on;

    task automatic ring_monitor();
      int reset_age;
      int release_age;
      int out_run;
      bit [3:0] out_opcode;
      bit in_valid;
      bit [31:0] in_data;
      reset_age = 0;
      release_age = 0;
      out_run = 0;
      out_opcode = '0;
      in_valid = 0;
      in_data = '0;
      forever begin
        @(posedge bus.clk_ring);
        if (ring_check_on) begin
          if (bus.ring_out_valid !== 1'b0 && bus.ring_out_valid !== 1'b1) begin
            fail("ring_out_valid is unknown");
          end else if (bus.ring_out_valid) begin
            flit_t flit;
            bit one_more;

            // At the reset's first acting edge the node forwards the flit it samples there, if the run
            // on ring_out so far is a well framed part of a request and that flit continues it
            one_more = reset_age == 3 && out_run > 0 && well_framed(out_opcode, out_run - 1) && in_valid
                       && bus.ring_out_data === in_data;
            if (reset_age >= 3 && !one_more || bus.rst_ring_n === 1'b1 && release_age < 3)
              fail($sformatf("ring_out_valid is 1 while the node is in reset (flit %h)", bus.ring_out_data));
            flit.cycle = bus.ring_cycle - 1;
            flit.data = bus.ring_out_data;
            ring_log.push_back(flit);
          end
        end

        // Track the packet on ring_out and the flit sampled at this edge
        if (bus.ring_out_valid === 1'b1) begin
          if (out_run == 0)
            out_opcode = bus.ring_out_data[31:28];
          out_run++;
        end else begin
          out_run = 0;
        end
        in_valid = bus.ring_in_valid === 1'b1;
        in_data = bus.ring_in_data;

        if (bus.rst_ring_n !== 1'b1) begin
          reset_age++;
          release_age = 0;
        end else begin
          reset_age = 0;
          release_age++;
        end
      end
    endtask

    // Names
    function automatic string register_name(bit [7:0] index);
      case (index)
        REG_NODE_INFO: return "NODE_INFO";
        REG_RING_STATUS: return "RING_STATUS";
        REG_RUN_CTRL: return "RUN_CTRL";
        REG_LAST_STEP: return "LAST_STEP";
        REG_PASS_COUNT: return "PASS_COUNT";
        REG_RUN_STATUS: return "RUN_STATUS";
        REG_TILE_CTRL: return "TILE_CTRL";
        default: return $sformatf("register %02h", index);
      endcase
    endfunction

    function automatic string status_name(bit [3:0] status);
      case (status)
        STATUS_OK: return "OK";
        STATUS_CORE_RESET: return "CORE_RESET";
        STATUS_BUSY: return "BUSY";
        STATUS_FRAMING: return "FRAMING";
        STATUS_BAD_REQUEST: return "BAD_REQUEST";
        default: return $sformatf("status %0d", status);
      endcase
    endfunction

    function automatic string answer_name(reply_t reply);
      string name;
      name = "no response";
      if (reply.answered)
        name = status_name(reply.header[11:8]);
      return name;
    endfunction

    // Ring host
    task automatic ring_drive(bit valid, bit [31:0] data);
      @(posedge bus.clk_ring);
      set_ring_in(valid, data);
    endtask

    task automatic ring_idle(int cycles);
      repeat (cycles)
        ring_drive(1'b0, 32'($urandom));
    endtask

    // Flits of a packet and its closing idle cycle, whose cycle number is returned
    int request_end_core;

    task automatic ring_send(flit_queue_t flits, output int idle_cycle);
      foreach (flits[i])
        ring_drive(1'b1, flits[i]);
      ring_drive(1'b0, 32'($urandom));
      idle_cycle = bus.ring_cycle;
      request_end_core = bus.core_cycle;
    endtask

    function automatic void expect_ring_quiet(string where);
      checks++;
      while (ring_log.size() != 0) begin
        flit_t flit;
        flit = ring_log.pop_front();
        fail($sformatf("%s: unexpected ring flit %h in cycle %0d", where, flit.data, flit.cycle));
      end
    endfunction

    // Take a response packet from the ring output seen so far
    function automatic void ring_parse(int idle_cycle, output reply_t reply, input bit cut_allowed = 0);
      flit_t first;
      reply = '0;
      if (ring_log.size() == 0)
        return;
      first = ring_log.pop_front();
      reply.answered = 1;
      reply.header = first.data;
      reply.latency = first.cycle - idle_cycle;
      if (ring_log.size() != 0 && ring_log[0].cycle == first.cycle + 1) begin
        flit_t second;
        second = ring_log.pop_front();
        reply.data = second.data;
      end else if (cut_allowed) begin
        note($sformatf("response %h cut by the ring reset", first.data));
      end else begin
        fail($sformatf("response %h has no data flit", first.data));
      end
      expect_ring_quiet("after a response");
    endfunction

    // Wait for a response packet, or for the host timeout
    task automatic ring_reply(int idle_cycle, output reply_t reply);
      while (ring_log.size() == 0 && bus.ring_cycle <= idle_cycle + HOST_TIMEOUT_CYCLES + 1)
        @(posedge bus.clk_ring);
      if (ring_log.size() != 0)
        repeat (3)
          @(posedge bus.clk_ring);
      ring_parse(idle_cycle, reply);
    endtask

    task automatic ring_request(flit_queue_t flits, output reply_t reply);
      int idle_cycle;
      expect_ring_quiet("before a request");
      ring_send(flits, idle_cycle);
      ring_reply(idle_cycle, reply);
    endtask

    function automatic void check_reply(string what, reply_t reply, response_t expected, int max_latency);
      checks++;
      if (!reply.answered) begin
        if (expected.answered)
          fail($sformatf("%s: no response within %0d ring cycles", what, HOST_TIMEOUT_CYCLES));
        return;
      end
      if (!expected.answered) begin
        fail($sformatf("%s: unexpected response %h %h", what, reply.header, reply.data));
        return;
      end
      check({what, ": response opcode"}, reply.header[31:28], OPCODE_RESPONSE);
      checks++;
      if (reply.header[11:8] != expected.status)
        fail($sformatf("%s: expected status %s, actual %s", what, status_name(expected.status),
                       status_name(reply.header[11:8])));
      check({what, ": response index"}, reply.header[7:0], expected.index);
      check({what, ": response data"}, reply.data, expected.data);
      checks++;
      if (reply.latency > max_latency || reply.latency < 1)
        fail($sformatf("%s: response %0d ring cycles after the end of the request, limit %0d", what,
                       reply.latency, max_latency));
    endfunction

    function automatic flit_queue_t flits_of(bit [31:0] first, int count = 1, bit [31:0] second = 0,
                                              bit [31:0] third = 0);
      flit_queue_t flits;
      flits.push_back(first);
      if (count > 1)
        flits.push_back(second);
      if (count > 2)
        flits.push_back(third);
      return flits;
    endfunction

    // Register access against the model's answer
    task automatic write_register(bit [7:0] index, bit [31:0] value);
      response_t expected;
      reply_t reply;
      expected = model.register_access(OPCODE_WRITE, index, 1, value);
      ring_request(flits_of(register_header(OPCODE_WRITE, index), 2, value), reply);
      last_reply = reply;
      check_reply($sformatf("write %s = %0h", register_name(index), value), reply, expected,
                  RING_RESPONSE_CYCLES);
    endtask

    task automatic read_register(bit [7:0] index, output bit [31:0] value);
      response_t expected;
      reply_t reply;
      expected = model.register_access(OPCODE_READ, index, 0, 0);
      ring_request(flits_of(register_header(OPCODE_READ, index)), reply);
      last_reply = reply;
      check_reply($sformatf("read %s", register_name(index)), reply, expected, RING_RESPONSE_CYCLES);
      value = reply.data;
    endtask

    // Read whose value the caller judges
    task automatic read_value(bit [7:0] index, output bit [31:0] value);
      response_t expected;
      reply_t reply;
      expected = model.register_access(OPCODE_READ, index, 0, 0);
      ring_request(flits_of(register_header(OPCODE_READ, index)), reply);
      expected.data = reply.data;
      check_reply($sformatf("read %s", register_name(index)), reply, expected, RING_RESPONSE_CYCLES);
      value = reply.data;
    endtask

    task automatic expect_register(bit [7:0] index);
      bit [31:0] value;
      read_register(index, value);
    endtask

    // RUN_STATUS while a run may be in progress; the caller judges the value
    task automatic read_run_status(output bit [31:0] value);
      reply_t reply;
      response_t expected;
      expected = '0;
      expected.answered = 1;
      expected.status = STATUS_OK;
      expected.index = REG_RUN_STATUS;
      ring_request(flits_of(register_header(OPCODE_READ, REG_RUN_STATUS)), reply);
      value = reply.data;
      expected.data = reply.data;
      check_reply("read RUN_STATUS", reply, expected, RING_RESPONSE_CYCLES);
      checks++;
      if (value[1] && !value[0])
        fail($sformatf("RUN_STATUS %h shows draining without running", value));
      if (link_trace_on) begin
        status_read_t read;
        read.request_end = request_end_core;
        read.answered = bus.core_cycle;
        read.value = value;
        status_reads.push_back(read);
      end
    endtask

    // Programs
    word_t plan [TILES][STEPS];

    function automatic void shuffle_banks(ref int order [SLOTS]);
      for (int i = 0; i < SLOTS; i++)
        order[i] = i;
      for (int i = SLOTS - 1; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom_range(i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    endfunction

    function automatic entry_t random_entry(int span);
      return entry_t'($urandom_range(span - 1));
    endfunction

    function automatic word_t random_word(int style, int span);
      slot_t slots [SLOTS];
      int order [OPERANDS][SLOTS];
      for (int k = 0; k < OPERANDS; k++)
        shuffle_banks(order[k]);
      for (int s = 0; s < SLOTS; s++) begin
        slot_t slot;
        slot = '0;
        for (int k = 0; k < OPERANDS; k++) begin
          if (style == PLAN_COLLIDE)
            slot.op_bank[k] = ($urandom_range(1) == 1) ? 3'($urandom_range(1)) : 3'($urandom_range(7));
          else
            slot.op_bank[k] = 3'(order[k][s]);
          slot.op_entry[k] = random_entry(span);
        end
        slot.truth_table = 16'($urandom);
        slot.result_entry = random_entry(span);
        slot.import_src = 6'($urandom_range(63));
        slot.import_entry = random_entry(span);
        case (style)
          PLAN_WORKLOAD: begin
            slot.result_we = 1;
            slot.import_we = 1;
            while (slot.import_entry == slot.result_entry)
              slot.import_entry = random_entry(span);
          end
          PLAN_MIXED: begin
            slot.result_we = ($urandom_range(3) != 0);
            slot.import_we = ($urandom_range(3) != 0);
            while (slot.import_entry == slot.result_entry)
              slot.import_entry = random_entry(span);
          end
          default: begin
            slot.result_we = ($urandom_range(4) != 0);
            slot.import_we = ($urandom_range(4) != 0);
            if ($urandom_range(1) == 1)
              slot.import_entry = slot.result_entry;
          end
        endcase
        slots[s] = slot;
      end
      return encode_word(slots);
    endfunction

    // Fill the plan; shared slices are equal in every tile so that one packet loads them
    function automatic void plan_program(int first, int count, int style, int span, int sharing);
      for (int j = 0; j < count; j++) begin
        int n;
        n = (first + j) % STEPS;
        for (int t = 0; t < TILES; t++) begin
          plan[t][n] = random_word(style, span);
          if (t > 0 && sharing == SHARE_ALL)
            plan[t][n] = plan[0][n];
          if (t > 0 && sharing == SHARE_UPPER)
            plan[t][n][WORD_BITS-1:SRAM_BITS] = plan[0][n][WORD_BITS-1:SRAM_BITS];
        end
      end
    endfunction

    // Bank sweep of BANK_DEPTH steps, in which results and imports each write every entry of every
    // bank once a pass. Slot s writes its result to entry n + 46s and its import half a bank further
    // on. Operand k reads, in the bank it names, the result of step n-2, the import of step n-3, the
    // result of step n-1 (not landed yet) and the result of step n+1, which early in the first pass
    // is still the reset value.
    localparam int SWEEP_STEPS = BANK_DEPTH;

    function automatic entry_t sweep_entry(int step, int bank, bit import_side);
      int entry;
      entry = (step + SWEEP_STEPS) % SWEEP_STEPS + 46 * bank + (import_side ? BANK_DEPTH / 2 : 0);
      return entry_t'(entry % BANK_DEPTH);
    endfunction

    function automatic word_t sweep_word(int n);
      slot_t slots [SLOTS];
      int order [OPERANDS][SLOTS];
      for (int k = 0; k < OPERANDS; k++)
        shuffle_banks(order[k]);
      for (int s = 0; s < SLOTS; s++) begin
        slot_t slot;
        slot = '0;
        for (int k = 0; k < OPERANDS; k++)
          slot.op_bank[k] = 3'(order[k][s]);
        slot.op_entry[0] = sweep_entry(n - 2, order[0][s], 0);
        slot.op_entry[1] = sweep_entry(n - 3, order[1][s], 1);
        slot.op_entry[2] = sweep_entry(n - 1, order[2][s], 0);
        slot.op_entry[3] = sweep_entry(n + 1, order[3][s], 0);
        slot.truth_table = 16'($urandom);
        slot.result_we = ($urandom_range(7) != 0);
        slot.result_entry = sweep_entry(n, s, 0);
        slot.import_we = ($urandom_range(7) != 0);
        slot.import_src = 6'($urandom_range(63));
        slot.import_entry = sweep_entry(n, s, 1);
        slots[s] = slot;
      end
      return encode_word(slots);
    endfunction

    // One packet a slice loads it, so every tile runs the same sweep
    function automatic void plan_sweep();
      for (int n = 0; n < SWEEP_STEPS; n++) begin
        plan[0][n] = sweep_word(n);
        for (int t = 1; t < TILES; t++)
          plan[t][n] = plan[0][n];
      end
    endfunction

    // Read-back of every entry at every operand position. In step n every operand of slot s reads
    // entry n, operand k from bank s + k, and the slot writes the inverted parity of the four back to
    // entry n of its own bank. Every entry then shows in the result, and from a tile reset the first
    // pass reads zeros and the second reads ones. With the table 16'h5555 the slot writes back the
    // inverse of operand 0, its own entry, so each word shows entry n of every bank as it stood and
    // each pass inverts the banks.
    localparam int READBACK_STEPS = BANK_DEPTH;

    function automatic void plan_readback(bit [15:0] truth_table = 16'h9669);
      for (int n = 0; n < READBACK_STEPS; n++) begin
        slot_t slots [SLOTS];
        for (int s = 0; s < SLOTS; s++) begin
          slots[s] = '0;
          for (int k = 0; k < OPERANDS; k++) begin
            slots[s].op_bank[k] = 3'((s + k) % SLOTS);
            slots[s].op_entry[k] = entry_t'(n);
          end
          slots[s].truth_table = truth_table;
          slots[s].result_we = 1;
          slots[s].result_entry = entry_t'(n);
        end
        for (int t = 0; t < TILES; t++)
          plan[t][n] = encode_word(slots);
      end
    endfunction

    function automatic slice_queue_t plan_slices(int t, int slice, int first, int count);
      slice_queue_t data;
      for (int j = 0; j < count; j++)
        data.push_back(plan[t][(first + j) % STEPS][slice * SRAM_BITS +: SRAM_BITS]);
      return data;
    endfunction

    function automatic flit_queue_t program_flits(bit [7:0] mask, int slice, int first, slice_queue_t data,
                                                   bit [5:0] hops = 0);
      flit_queue_t flits;
      flits.push_back(program_header(mask, 2'(slice), 8'(first), hops));
      foreach (data[j])
        for (int f = 0; f < SRAM_BITS / 32; f++)
          flits.push_back(data[j][32 * f +: 32]);
      return flits;
    endfunction

    task automatic send_program(bit [7:0] mask, int slice, int first, slice_queue_t data);
      response_t expected;
      reply_t reply;
      expected = model.program_access(mask, slice, first, data, 8 * data.size());
      ring_request(program_flits(mask, slice, first, data), reply);
      last_reply = reply;
      check_reply($sformatf("program write of %0d words at step %0d, slice %0d, tiles %02h", data.size(),
                            first, slice, mask), reply, expected, RING_RESPONSE_CYCLES);
    endtask

    // Tiles whose words of one slice equal those of a given tile
    function automatic bit [7:0] equal_tiles(int t, int slice, int first, int count);
      bit [7:0] mask;
      mask = 8'(1 << t);
      for (int other = t + 1; other < TILES; other++) begin
        bit same;
        same = 1;
        for (int j = 0; j < count; j++)
          if (plan[other][(first + j) % STEPS][slice * SRAM_BITS +: SRAM_BITS]
              != plan[t][(first + j) % STEPS][slice * SRAM_BITS +: SRAM_BITS])
            same = 0;
        mask[other] = same;
      end
      return mask;
    endfunction

    // Load plan steps, one packet for every group of tiles with equal words
    task automatic load_slice(int slice, int first, int count, output int packets);
      bit [7:0] loaded;
      packets = 0;
      loaded = '0;
      for (int t = 0; t < TILES; t++)
        if (!loaded[t]) begin
          bit [7:0] mask;
          mask = equal_tiles(t, slice, first, count);
          loaded |= mask;
          send_program(mask, slice, first, plan_slices(t, slice, first, count));
          packets++;
        end
    endtask

    task automatic load_plan(int first, int count);
      int packets [SLICES];
      for (int slice = 0; slice < SLICES; slice++)
        load_slice(slice, first, count, packets[slice]);
      note($sformatf("loaded steps %0d to %0d in %0d packets", first, first + count - 1, packets.sum()));
    endtask

    task automatic wait_core_cycles(int cycles);
      repeat (cycles)
        @(posedge bus.clk_core);
    endtask

    // Run control
    task automatic power_up();
      write_register(REG_TILE_CTRL, 32'h7);
      write_register(REG_TILE_CTRL, 32'h5);
      write_register(REG_TILE_CTRL, 32'h4);
    endtask

    task automatic configure_run(int last, int passes);
      write_register(REG_LAST_STEP, 32'(last));
      write_register(REG_PASS_COUNT, 32'(passes));
    endtask

    // Link trace of the run that starts next, replayed through the link buffer model at its end
    bpc_link_model link_model;
    status_read_t status_reads [$];
    int start_request_core;
    int run_start_cycle;
    int start_latency;

    function automatic void begin_link_trace();
      trace_valid.delete();
      trace_ready.delete();
      status_reads.delete();
      link_trace_on = 1;
    endfunction

    task automatic start_run();
      begin_link_trace();
      write_register(REG_RUN_CTRL, 32'h1);
      start_request_core = request_end_core;
    endtask

    // A RUN_STATUS read samples the core between the end of its request and its answer
    function automatic void judge_held_read(status_read_t read);
      bit can_be_0;
      bit can_be_1;
      can_be_0 = 0;
      can_be_1 = 0;
      for (int c = read.request_end; c <= read.answered; c++)
        if (link_model.held_in(c - run_start_cycle))
          can_be_1 = 1;
        else
          can_be_0 = 1;
      checks++;
      if (read.value[2] ? !can_be_1 : !can_be_0)
        fail($sformatf("RUN_STATUS %h read in core cycles %0d to %0d (start cycle %0d): link_held %0b, the link buffer model gives %0b there",
                       read.value, read.request_end, read.answered, run_start_cycle, read.value[2], !read.value[2]));
    endfunction

    // Replay the traced run from its start cycle, and return link_held at its end. Unless the caller
    // gives the start cycle, because the buffer still held words, it lies six cycles before the first
    // word, and the buffer was empty.
    function automatic bit settle_link(int steps, int start = -1, int start_words = 0);
      bit ready [$];
      int first_valid;
      int offset;
      link_trace_on = 0;
      first_valid = -1;
      foreach (trace_valid[i])
        if (trace_valid[i] && first_valid < 0)
          first_valid = i;
      checks++;
      if (start < 0 && first_valid < FIRST_WORD_CYCLES) begin
        fail($sformatf("link trace of %0d cycles has no first word %0d cycles after its start", trace_valid.size(),
                       FIRST_WORD_CYCLES));
        return model.link_held;
      end
      if (start < 0) begin
        offset = first_valid - FIRST_WORD_CYCLES;
        start_latency = link_trace_first + offset - start_request_core;
      end else begin
        offset = start - link_trace_first;
      end
      checks++;
      if (offset < 0 || offset >= trace_ready.size()) begin
        fail($sformatf("start cycle %0d lies outside the link trace from cycle %0d", link_trace_first + offset,
                       link_trace_first));
        return model.link_held;
      end
      run_start_cycle = link_trace_first + offset;
      for (int c = offset; c < trace_ready.size(); c++)
        ready.push_back(trace_ready[c]);
      link_model.replay(steps, start_words, model.link_held, ready);
      checks++;
      if (link_model.fault != "")
        fail({"link buffer model: ", link_model.fault});

      // Valid as the buffer gives it in every cycle from the start
      for (int c = 0; c < link_model.valid.size(); c++) begin
        checks++;
        if (trace_valid[offset + c] != link_model.valid[c]) begin
          fail($sformatf("link_out_valid %0b in core cycle %0d, %0d cycles after the start cycle, expected %0b with %0d words buffered",
                         trace_valid[offset + c], run_start_cycle + c, c, link_model.valid[c], link_model.buffered[c]));
          break;
        end
      end

      foreach (status_reads[i])
        judge_held_read(status_reads[i]);
      return link_model.final_held;
    endfunction

    function automatic void queue_words();
      foreach (model.words[i])
        link_expected.push_back(model.words[i]);
    endfunction

    task automatic wait_run_end(output bit [31:0] status);
      int polls;
      polls = 0;
      do begin
        read_run_status(status);
        polls++;
      end while (status[0] && polls < 400);
      check_true("run ends", !status[0]);
    endtask

    task automatic wait_words(int count, int limit_cycles);
      int start;
      start = bus.core_cycle;
      while (link_count < count && bus.core_cycle - start < limit_cycles)
        @(posedge bus.clk_core);
    endtask

    // A run of a known number of passes, checked word by word
    task automatic run_program(int last, int passes);
      bit [31:0] status;
      bit held;
      int base;
      base = link_count;
      configure_run(last, passes);
      model.run(last, passes);
      queue_words();
      start_run();
      wait_run_end(status);
      wait_words(base + passes * (last + 1), 20000);
      repeat (20)
        @(posedge bus.clk_core);
      check($sformatf("words of a run of %0d passes of %0d steps", passes, last + 1), link_count - base,
            passes * (last + 1));
      held = settle_link(passes * (last + 1));
      check("RUN_STATUS after the run", status, run_status_value(0, 0, held, 0, 16'(passes)));
      model.run_finished(passes, held);
      link_expected.delete();
    endtask

    // A run until stopped; the model is settled once the number of passes is known
    int open_base;
    int open_last;

    task automatic start_open_run(int last, int most_passes);
      configure_run(last, 0);
      model.save_banks();
      model.run(last, most_passes);
      queue_words();
      open_base = link_count;
      open_last = last;
      start_run();
    endtask

    task automatic stop_open_run(output int passes);
      bit [31:0] status;
      bit held;
      int pass_steps;
      int at_stop;
      pass_steps = open_last + 1;
      write_register(REG_RUN_CTRL, 32'h2);
      at_stop = link_count - open_base;
      wait_run_end(status);
      passes = int'(status[31:16]);
      wait_words(open_base + passes * pass_steps, 20000);
      repeat (200)
        @(posedge bus.clk_core);
      check("words of a stopped run", link_count - open_base, passes * pass_steps);
      check_true($sformatf("stopped run ends in a pass after %0d words (%0d passes of %0d)", at_stop, passes,
                           pass_steps),
                 passes >= 1 && passes * pass_steps <= ((at_stop + STEP_SLACK) / pass_steps + 1) * pass_steps);
      held = settle_link(passes * pass_steps);
      check("RUN_STATUS after a stop", status, run_status_value(0, 0, held, 0, 16'(passes)));
      link_expected.delete();
      model.restore_banks();
      model.run(open_last, passes);
      model.run_finished(passes, held);
      note($sformatf("run stopped after %0d passes", passes));
    endtask

    // Resets
    task automatic reset_pulse(int kind, real length_ns);
      set_resets(kind, 1'b0);
      #(length_ns);
      set_resets(kind, 1'b1);
    endtask

    task automatic wait_core_up();
      bit [31:0] value;
      int polls;
      polls = 0;
      model.core_out_of_reset = 1;
      do begin
        reply_t reply;
        ring_request(flits_of(register_header(OPCODE_READ, REG_RING_STATUS)), reply);
        value = reply.data;
        polls++;
      end while (!value[0] && polls < 10);
      check_true("RING_STATUS shows the core out of reset", value[0]);
    endtask

    // Both resets from the start, as at power-on
    task automatic bring_up();
      bit [31:0] value;
      set_resets(RESET_BOTH, 1'b0);
      #(RESET_NS);
      set_resets(RESET_BOTH, 1'b1);
      ring_idle(5);
      ring_check_on = 1;
      link_check_on = 1;
      model.core_out_of_reset = 1;
      read_register(REG_RING_STATUS, value);
    endtask

    // Run with the words captured instead of compared, for outcomes that may take either of two forms
    task automatic capture_run(int last, int passes);
      bit [31:0] status;
      bit held;
      int base;
      base = link_count;
      link_captured.delete();
      link_capture_on = 1;
      configure_run(last, passes);
      start_run();
      wait_run_end(status);
      wait_words(base + passes * (last + 1), 20000);
      repeat (20)
        @(posedge bus.clk_core);
      link_capture_on = 0;
      check("words of a captured run", link_count - base, passes * (last + 1));
      held = settle_link(passes * (last + 1));
      check("RUN_STATUS after a captured run", status, run_status_value(0, 0, held, 0, 16'(passes)));
      model.run_finished(passes, held);
    endtask

    function automatic bit model_matches_capture(int last, int passes);
      bit same;
      model.save_banks();
      model.run(last, passes);
      same = (model.words.size() == link_captured.size());
      foreach (model.words[i])
        if (same && model.words[i] != link_captured[i])
          same = 0;
      model.restore_banks();
      return same;
    endfunction

    // Count the collision cases that a program reaches
    function automatic void count_cases(int last, output int shared, output int same_entry,
                                        output int back_to_back, output int beyond);
      shared = 0;
      same_entry = 0;
      back_to_back = 0;
      beyond = 0;
      for (int n = 0; n <= last; n++) begin
        int previous;
        previous = (n == 0) ? last : n - 1;
        for (int t = 0; t < TILES; t++) begin
          slot_t slots [SLOTS];
          for (int s = 0; s < SLOTS; s++)
            slots[s] = word_slot(plan[t][n], s);
          for (int s = 0; s < SLOTS; s++) begin
            if (slots[s].result_we && slots[s].import_we && slots[s].result_entry == slots[s].import_entry)
              same_entry++;
            if (slots[s].result_we && int'(slots[s].result_entry) >= BANK_DEPTH)
              beyond++;
            for (int k = 0; k < OPERANDS; k++) begin
              int b;
              int entry;
              slot_t writer;
              b = int'(slots[s].op_bank[k]);
              entry = 0;
              for (int other = 0; other < SLOTS; other++)
                if (slots[other].op_bank[k] == slots[s].op_bank[k]) begin
                  entry |= int'(slots[other].op_entry[k]);
                  if (other != s && slots[other].op_entry[k] != slots[s].op_entry[k])
                    shared++;
                end
              if (entry >= BANK_DEPTH)
                beyond++;
              writer = word_slot(plan[t][previous], b);
              if (writer.result_we && int'(writer.result_entry) == entry
                  || writer.import_we && int'(writer.import_entry) == entry)
                back_to_back++;
            end
          end
        end
      end
    endfunction

    // Workload: every slot busy, link always ready
    task automatic test_workload();
      int base;
      real evals;
      plan_program(0, 16, PLAN_WORKLOAD, 32, SHARE_NONE);
      load_plan(0, 16);
      power_up();
      ready_mode = READY_HIGH;
      base = link_count;
      link_first_cycle = -1;
      run_program(15, 16);
      evals = 64.0 * real'(link_count - base) / real'(link_last_cycle - link_first_cycle + 1);
      $display("FIGURE evals_per_cycle %0.2f", evals);
      $display("FIGURE workload_start_ns %0.1f", link_first_ns);
      $display("FIGURE workload_end_ns %0.1f", link_last_ns);
      check_true($sformatf("one word a cycle with the link ready (%0.2f evaluations a cycle)", evals),
                 link_last_cycle - link_first_cycle + 1 == link_count - base);

      // Continue from the banks of the first run
      run_program(15, 4);
    endtask

    // Random programs under link backpressure
    task automatic test_backpressure();
      bit held;
      bit [31:0] first;
      bit [31:0] second;
      bit [31:0] status;
      int base;
      int passes;
      plan_program(0, 16, PLAN_MIXED, 24, SHARE_UPPER);
      load_plan(0, 16);
      power_up();

      note("ready random at 50% and 15%");
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      run_program(11, 3);
      ready_percent = 15;
      run_program(15, 2);

      note("ready raised only after valid is seen");
      ready_mode = READY_AFTER_VALID;
      run_program(7, 4);

      note("ready low for long stretches");
      ready_mode = READY_STRETCH;
      ready_stretch = 300;
      run_program(15, 3);

      note("ready held low from the start of a run");
      ready_mode = READY_LOW;
      base = link_count;
      configure_run(15, 2);
      model.run(15, 2);
      queue_words();
      start_run();
      repeat (600)
        @(posedge bus.clk_core);
      read_run_status(first);
      read_run_status(second);
      check_true($sformatf("RUN_STATUS %h of a stalled run shows running, held by the link, not draining, within %0d steps",
                           first, STEP_SLACK), first[2:0] == 3'b101 && first[15:8] <= STEP_SLACK);
      check("RUN_STATUS of a stalled run holds", second, first);
      check("no word taken while ready is low", link_count - base, 0);
      ready_mode = READY_HIGH;
      wait_run_end(status);
      wait_words(base + 32, 20000);
      repeat (20)
        @(posedge bus.clk_core);
      check("words of the stalled run", link_count - base, 32);
      held = settle_link(32);
      check("RUN_STATUS after the stalled run", status, run_status_value(0, 0, held, 0, 2));
      model.run_finished(2, held);

      note("stop while ready is random");
      plan_program(0, 12, PLAN_MIXED, 24, SHARE_UPPER);
      load_plan(0, 12);
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      start_open_run(11, 64);
      repeat (300)
        @(posedge bus.clk_core);
      stop_open_run(passes);
      run_program(11, 1);
    endtask

    // Program reload after a stop
    task automatic test_reload();
      bit [31:0] status;
      bit held;
      int passes;
      plan_program(0, 24, PLAN_MIXED, 32, SHARE_UPPER);
      load_plan(0, 24);
      power_up();

      note("stop while the run is stalled in its first pass");
      ready_mode = READY_LOW;
      start_open_run(23, 4);
      repeat (300)
        @(posedge bus.clk_core);
      read_run_status(status);
      check_true($sformatf("RUN_STATUS %h shows a run stalled in its first pass and held by the link", status),
                 status[0] && status[2] && status[31:16] == 0);
      write_register(REG_RUN_CTRL, 32'h2);
      ready_mode = READY_HIGH;
      wait_run_end(status);
      wait_words(open_base + 24, 20000);
      repeat (50)
        @(posedge bus.clk_core);
      check("words drained after a stop in the first pass", link_count - open_base, 24);
      held = settle_link(24);
      check("RUN_STATUS after a stop in the first pass", status, run_status_value(0, 0, held, 0, 1));
      link_expected.delete();
      model.restore_banks();
      model.run(23, 1);
      model.run_finished(1, held);

      note("new program over the banks of the old one");
      plan_program(0, 16, PLAN_MIXED, 32, SHARE_UPPER);
      load_plan(0, 16);
      run_program(15, 3);

      note("stop while words flow, then reload part of the program");
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      start_open_run(15, 64);
      repeat (200)
        @(posedge bus.clk_core);
      stop_open_run(passes);
      plan_program(0, 4, PLAN_MIXED, 32, SHARE_ALL);
      load_plan(0, 4);
      run_program(9, 2);

      note("stop and start again with no program write");
      start_open_run(9, 64);
      repeat (150)
        @(posedge bus.clk_core);
      stop_open_run(passes);
      run_program(9, 2);
    endtask

    // Requests refused while the drain waits for the link
    task automatic refused_while_draining();
      bit [31:0] status;
      slice_queue_t data;
      data.push_back(slice_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}));
      note("requests while draining");
      send_program(8'hff, 0, 3, data);
      write_register(REG_TILE_CTRL, 32'h1);
      write_register(REG_RUN_CTRL, 32'h1);
      read_run_status(status);
      check_true($sformatf("RUN_STATUS %h still shows draining, held by the link", status), status[2:0] == 3'b111);
    endtask

    // Run control: passes, last step, stop, start and RUN_STATUS
    task automatic test_run_control();
      bit [31:0] status;
      bit held;
      bit [31:0] earlier;
      int base;
      int passes;
      int last_steps [$];
      bit saw_draining;
      plan_program(0, 8, PLAN_MIXED, 16, SHARE_UPPER);
      load_plan(0, 8);
      power_up();
      ready_mode = READY_HIGH;

      note("pass counts and last steps");
      run_program(7, 1);
      run_program(7, 3);
      run_program(0, 5);
      run_program(2, 4);
      run_program(4, 3);

      note("stop while idle is ignored");
      read_run_status(earlier);
      write_register(REG_RUN_CTRL, 32'h2);
      read_run_status(status);
      check("RUN_STATUS after a stop while idle", status, earlier);

      note("start while running is ignored, stop ends the pass");
      start_open_run(7, 96);
      repeat (60)
        @(posedge bus.clk_core);
      write_register(REG_RUN_CTRL, 32'h1);
      read_run_status(status);
      check_true($sformatf("RUN_STATUS %h shows running", status), status[0]);
      stop_open_run(passes);

      note("program write across step 255");
      plan_program(254, 4, PLAN_MIXED, 16, SHARE_ALL);
      send_program(8'hff, 0, 254, plan_slices(0, 0, 254, 4));
      run_program(1, 3);

      note("start right after a program write");
      configure_run(5, 2);
      plan_program(0, 6, PLAN_MIXED, 16, SHARE_ALL);
      load_plan(0, 6);
      base = link_count;
      model.run(5, 2);
      queue_words();
      start_run();
      wait_run_end(status);
      wait_words(base + 12, 20000);
      repeat (20)
        @(posedge bus.clk_core);
      check("words of a run started right after a program write", link_count - base, 12);
      held = settle_link(12);
      check("RUN_STATUS after it", status, run_status_value(0, 0, held, 0, 2));
      model.run_finished(2, held);

      note("RUN_STATUS of a stalled run, and new PASS_COUNT and LAST_STEP taken at the pass boundary");
      plan_program(0, 16, PLAN_MIXED, 24, SHARE_UPPER);
      load_plan(0, 16);
      ready_mode = READY_LOW;
      configure_run(15, 3);
      base = link_count;
      last_steps.push_back(15);
      last_steps.push_back(5);
      model.run_passes(last_steps);
      queue_words();
      start_run();
      repeat (200)
        @(posedge bus.clk_core);
      read_run_status(status);
      check_true($sformatf("RUN_STATUS %h of a stalled first pass, held by the link", status),
                 status[2:0] == 3'b101 && status[15:8] <= STEP_SLACK && status[31:16] == 0);
      write_register(REG_LAST_STEP, 32'd5);
      write_register(REG_PASS_COUNT, 32'd2);

      // Take one word at a time until the run ends
      saw_draining = 0;
      ready_grant = ready_taken;
      ready_mode = READY_CREDIT;
      status = 32'h1;
      for (int i = 0; i < 40 && status[0]; i++) begin
        ready_grant = ready_grant + 1;
        wait_words(link_count + 1, 2000);
        wait_core_cycles(30);
        read_run_status(status);
        if (status[1] && !saw_draining)
          refused_while_draining();
        if (status[1])
          saw_draining = 1;
        check_true($sformatf("RUN_STATUS %h during the run: passes at most 2, next step in range", status),
                   status[31:16] <= 2 && status[15:8] <= 15);
      end
      check_true("RUN_STATUS shows draining while the last words wait for the link", saw_draining);
      ready_mode = READY_HIGH;
      wait_run_end(status);
      wait_words(base + 22, 20000);
      repeat (20)
        @(posedge bus.clk_core);
      check("words of passes of 16 and 6 steps", link_count - base, 22);
      held = settle_link(22);
      check("RUN_STATUS after them", status, run_status_value(0, 0, held, 0, 2));
      model.run_finished(2, held);
      run_program(15, 1);
    endtask

    // Collisions of the operand ports and of the writes
    task automatic test_collisions();
      int shared;
      int same_entry;
      int back_to_back;
      int beyond;
      int span;
      ready_mode = READY_HIGH;
      power_up();

      // Every entry of every bank from reset, with the link ready and then under random ready
      note("sweep of every bank entry");
      plan_sweep();
      load_plan(0, SWEEP_STEPS);
      run_program(SWEEP_STEPS - 1, 4);
      ready_mode = READY_RANDOM;
      ready_percent = 40;
      run_program(SWEEP_STEPS - 1, 3);
      ready_mode = READY_HIGH;

      note("every entry read back, then zeros and ones after a tile reset");
      plan_readback();
      load_plan(0, READBACK_STEPS);
      run_program(READBACK_STEPS - 1, 1);
      write_register(REG_TILE_CTRL, 32'h6);
      write_register(REG_TILE_CTRL, 32'h4);
      run_program(READBACK_STEPS - 1, 2);

      for (int round = 0; round < 3; round++) begin
        span = (round == 0) ? 8 : (round == 1) ? 4 : 1 << ENTRY_BITS;
        plan_program(0, 12, PLAN_COLLIDE, span, SHARE_UPPER);
        count_cases(11, shared, same_entry, back_to_back, beyond);
        note($sformatf("entries below %0d: %0d shared ports, %0d result and import on one entry, %0d reads of the step before, %0d beyond the bank",
                       span, shared, same_entry, back_to_back, beyond));
        check_true("program shares a read port between slots", shared > 0);
        check_true("program writes result and import to one entry", same_entry > 0);
        check_true("program reads an entry written by the step before", back_to_back > 0);
        if (BANK_DEPTH < (1 << ENTRY_BITS) && round == 2)
          check_true("program reaches entries beyond the bank", beyond > 0);
        load_plan(0, 12);
        run_program(11, 3);
      end
      if (BANK_DEPTH == (1 << ENTRY_BITS))
        note($sformatf("no entry lies beyond a bank of %0d", BANK_DEPTH));
    endtask

    // Power-down and power-up with the clamps
    task automatic start_refused(bit [2:0] tile_ctrl);
      int base;
      base = link_count;
      write_register(REG_TILE_CTRL, 32'(tile_ctrl));
      write_register(REG_RUN_CTRL, 32'h1);
      repeat (50)
        @(posedge bus.clk_core);
      check($sformatf("words after a start refused with TILE_CTRL %0h", tile_ctrl), link_count - base, 0);
      expect_register(REG_RUN_STATUS);
    endtask

    task automatic test_power();
      int passes;
      plan_program(0, 12, PLAN_MIXED, 24, SHARE_UPPER);
      load_plan(0, 12);
      power_up();
      ready_mode = READY_HIGH;

      note("run and stop");
      start_open_run(11, 64);
      repeat (150)
        @(posedge bus.clk_core);
      stop_open_run(passes);

      note("clamps on, clocks off, then the power-up sequence");
      start_refused(3'h1);
      expect_register(REG_TILE_CTRL);
      start_refused(3'h7);
      start_refused(3'h5);
      write_register(REG_TILE_CTRL, 32'h4);
      run_program(11, 2);

      note("tile reset while stopped");
      start_refused(3'h6);
      write_register(REG_TILE_CTRL, 32'h4);
      run_program(11, 1);

      note("clamps or clocks changed without a tile reset keep the banks");
      start_refused(3'h0);
      write_register(REG_TILE_CTRL, 32'h4);
      run_program(11, 1);
      start_refused(3'h5);
      write_register(REG_TILE_CTRL, 32'h4);
      run_program(11, 1);

      note("tile reset with the clocks off, then the power-up sequence");
      start_refused(3'h2);
      start_refused(3'h3);
      power_up();
      run_program(11, 2);

      note("TILE_CTRL write while running");
      start_open_run(11, 64);
      write_register(REG_TILE_CTRL, 32'h1);
      expect_register(REG_TILE_CTRL);
      stop_open_run(passes);
      run_program(11, 1);
    endtask

    // Packets for other nodes pass with the hop count of request headers decremented
    task automatic test_forwarding();
      bit [32:0] stream [$];
      flit_t expected [$];
      int first;
      bit in_packet;

      // Register write, read and program write for nodes further on
      stream.push_back({1'b1, register_header(OPCODE_WRITE, REG_LAST_STEP, 6'd1)});
      stream.push_back({1'b1, register_header(OPCODE_WRITE, REG_LAST_STEP, 6'd0)});
      stream.push_back(33'h0);
      stream.push_back({1'b1, register_header(OPCODE_READ, REG_NODE_INFO, 6'd63)});
      stream.push_back(33'h0);
      stream.push_back(33'h0);
      stream.push_back({1'b1, program_header(8'hff, 2'd1, 8'd4, 6'd2)});
      for (int f = 0; f < 8; f++)
        stream.push_back({1'b1, (f % 2 == 0) ? register_header(OPCODE_READ, REG_RUN_STATUS) : 32'($urandom)});
      stream.push_back(33'h0);

      // Responses of other nodes pass unchanged, whatever their hop count
      stream.push_back({1'b1, header(OPCODE_RESPONSE, 6'd0, {10'd0, STATUS_OK, REG_TILE_CTRL})});
      stream.push_back({1'b1, 32'h0000_0004});
      stream.push_back(33'h0);
      stream.push_back({1'b1, header(OPCODE_RESPONSE, 6'd37, {10'd0, STATUS_BUSY, 8'h20})});
      stream.push_back({1'b1, 32'($urandom)});
      stream.push_back(33'h0);

      // A long packet with a length that would be a framing fault here
      stream.push_back({1'b1, program_header(8'h0f, 2'd2, 8'd0, 6'd5)});
      for (int f = 0; f < 13; f++)
        stream.push_back({1'b1, 32'($urandom)});
      stream.push_back(33'h0);

      expect_ring_quiet("before forwarding");
      in_packet = 0;
      foreach (stream[i]) begin
        ring_drive(stream[i][32], stream[i][31:0]);
        if (stream[i][32]) begin
          flit_t flit;
          flit.cycle = bus.ring_cycle + 1;
          flit.data = in_packet ? stream[i][31:0] : forwarded_header(stream[i][31:0]);
          expected.push_back(flit);
        end
        in_packet = stream[i][32];
      end
      ring_idle(6);

      check("forwarded flits", ring_log.size(), expected.size());
      for (int i = 0; i < expected.size() && i < ring_log.size(); i++) begin
        check($sformatf("forwarded flit %0d", i), ring_log[i].data, expected[i].data);
        check($sformatf("cycle of forwarded flit %0d", i), ring_log[i].cycle, expected[i].cycle);
      end
      ring_log.delete();
      expect_register(REG_RING_STATUS);
    endtask

    // A response cuts a passing packet: its remaining flits are dropped and counted
    task automatic test_drop();
      flit_t expected [$];
      flit_t response [$];
      int idle_cycle;
      int forwarded;
      int last_forwarded;
      int dropped;
      bit [31:0] value;

      write_register(REG_RING_STATUS, 0);
      expect_ring_quiet("before the drop test");
      ring_drive(1'b1, register_header(OPCODE_READ, REG_RUN_STATUS));
      ring_drive(1'b0, 32'($urandom));
      idle_cycle = bus.ring_cycle;

      // Packet for a node further on, sent straight after the request
      for (int f = 0; f < 65; f++) begin
        flit_t flit;
        bit [31:0] data;
        data = (f == 0) ? program_header(8'hff, 2'd0, 8'd0, 6'd1)
                        : header(OPCODE_WRITE, 6'(1 + $urandom_range(60)), 22'($urandom));
        ring_drive(1'b1, data);
        flit.cycle = bus.ring_cycle + 1;
        flit.data = (f == 0) ? forwarded_header(data) : data;
        expected.push_back(flit);
      end
      ring_idle(8);

      // Sort the output into forwarded flits and the response
      forwarded = 0;
      while (ring_log.size() != 0) begin
        flit_t flit;
        bit matched;
        flit = ring_log.pop_front();
        matched = 0;
        while (expected.size() != 0 && expected[0].cycle < flit.cycle)
          void'(expected.pop_front());
        if (expected.size() != 0 && expected[0].cycle == flit.cycle && expected[0].data == flit.data) begin
          void'(expected.pop_front());
          forwarded++;
          last_forwarded = flit.cycle;
          matched = 1;
        end
        if (!matched)
          response.push_back(flit);
      end
      dropped = 65 - forwarded;

      check("flits of the response sent during the packet", response.size(), 2);
      if (response.size() == 2) begin
        check("response opcode", response[0].data[31:28], OPCODE_RESPONSE);
        check("response status", response[0].data[11:8], STATUS_OK);
        check("response index", response[0].data[7:0], REG_RUN_STATUS);
        check("response data flit follows its header", response[1].cycle, response[0].cycle + 1);
        check_true($sformatf("response after %0d ring cycles", response[0].cycle - idle_cycle),
                   response[0].cycle - idle_cycle <= RING_RESPONSE_CYCLES);
      end
      check_true($sformatf("%0d flits dropped from the response on", dropped), dropped >= 1);
      if (response.size() == 2)
        check("flits forwarded before the response", forwarded, 65 - dropped);
      if (response.size() == 2 && forwarded != 0)
        check_true($sformatf("every forwarded flit left before the idle cycle ahead of the response (%0d, %0d)",
                             last_forwarded, response[0].cycle), last_forwarded < response[0].cycle - 1);
      if (response.size() == 2) begin
        response_t idle_status;
        idle_status = model.register_access(OPCODE_READ, REG_RUN_STATUS, 0, 0);
        check("RUN_STATUS in the response sent during the packet", response[1].data, idle_status.data);
      end
      model.dropped_count = 8'(dropped);
      read_register(REG_RING_STATUS, value);
    endtask

    // Short packet for another node sent straight after a request, so that its response cuts the packet
    task automatic drop_event(output int missing);
      int idle_cycle;
      expect_ring_quiet("before a drop");
      ring_drive(1'b1, register_header(OPCODE_READ, REG_RUN_STATUS));
      ring_drive(1'b0, 32'($urandom));
      idle_cycle = bus.ring_cycle;
      ring_drive(1'b1, program_header(8'hff, 2'd0, 8'd0, 6'd1));
      for (int f = 1; f < 12; f++)
        ring_drive(1'b1, header(OPCODE_WRITE, 6'(1 + $urandom_range(60)), 22'($urandom)));
      ring_idle(8);
      missing = 12 + 2 - ring_log.size();
      checks++;
      if (ring_log.size() < 2 || missing < 1)
        fail($sformatf("a response and %0d forwarded flits after a request followed by 12 flits",
                       ring_log.size() - 2));
      ring_log.delete();
    endtask

    // A request for this node that arrives while it still handles the one before is dropped whole
    task automatic busy_request();
      reply_t reply;
      response_t expected;
      int idle_cycle;

      write_register(REG_RING_STATUS, 0);
      expected = model.register_access(OPCODE_READ, REG_LAST_STEP, 0, 0);
      expect_ring_quiet("before the request");
      ring_send(flits_of(register_header(OPCODE_READ, REG_LAST_STEP)), idle_cycle);

      // Write of PASS_COUNT straight after, while the first waits for the core
      ring_drive(1'b1, register_header(OPCODE_WRITE, REG_PASS_COUNT));
      ring_drive(1'b1, 32'(~model.pass_count));
      ring_drive(1'b0, 32'($urandom));
      ring_reply(idle_cycle, reply);
      check_reply("read LAST_STEP followed by a second request", reply, expected, RING_RESPONSE_CYCLES);
      ring_idle(HOST_TIMEOUT_CYCLES);
      expect_ring_quiet("after a request sent while the node was busy");
      model.dropped_count = 8'd2;
      expect_register(REG_RING_STATUS);
      expect_register(REG_PASS_COUNT);
      write_register(REG_RING_STATUS, 0);
    endtask

    task automatic test_ring();
      bit [7:0] unknown [$];
      reply_t reply;
      response_t expected;
      slice_queue_t kept;
      int passes;

      note("reset values");
      expect_register(REG_NODE_INFO);
      expect_register(REG_RING_STATUS);
      expect_register(REG_RUN_CTRL);
      expect_register(REG_LAST_STEP);
      expect_register(REG_PASS_COUNT);
      expect_register(REG_RUN_STATUS);
      expect_register(REG_TILE_CTRL);

      note("read and write of every register");
      write_register(REG_LAST_STEP, 32'hffff_ff5a);
      expect_register(REG_LAST_STEP);
      write_register(REG_LAST_STEP, 32'h0000_00a5);
      expect_register(REG_LAST_STEP);
      write_register(REG_PASS_COUNT, 32'hffff_a5c3);
      expect_register(REG_PASS_COUNT);
      write_register(REG_PASS_COUNT, 32'h0000_5a3c);
      expect_register(REG_PASS_COUNT);
      write_register(REG_TILE_CTRL, 32'hffff_fffa);
      expect_register(REG_TILE_CTRL);
      write_register(REG_TILE_CTRL, 32'h0000_0005);
      expect_register(REG_TILE_CTRL);
      write_register(REG_TILE_CTRL, 32'h3);
      write_register(REG_NODE_INFO, 32'h0);
      expect_register(REG_NODE_INFO);
      write_register(REG_RUN_STATUS, 32'hffff_ffff);
      expect_register(REG_RUN_STATUS);
      write_register(REG_RUN_CTRL, 32'h0);
      expect_register(REG_RUN_CTRL);

      note("unknown registers and opcodes");
      unknown.push_back(8'h02);
      unknown.push_back(8'h0f);
      unknown.push_back(8'h15);
      unknown.push_back(8'h80);
      unknown.push_back(8'hff);
      foreach (unknown[i]) begin
        expect_register(unknown[i]);
        write_register(unknown[i], 32'h1);
      end
      foreach (unknown[i]) begin
        bit [3:0] opcode;
        opcode = (i == 0) ? 4'h0 : (i == 1) ? 4'h4 : (i == 2) ? 4'h7 : (i == 3) ? 4'h9 : 4'hf;
        expected = model.register_access(opcode, 8'(17 * i), i % 3, 0);
        ring_request(flits_of(header(opcode, 6'd0, 22'(17 * i)), 1 + i % 3, 32'h1, 32'h2), reply);
        check_reply($sformatf("opcode %0h", opcode), reply, expected, HOST_TIMEOUT_CYCLES);
      end

      note("framing faults");
      expected = model.register_access(OPCODE_WRITE, REG_LAST_STEP, 0, 0);
      ring_request(flits_of(register_header(OPCODE_WRITE, REG_LAST_STEP)), reply);
      check_reply("write with no data flit", reply, expected, RING_RESPONSE_CYCLES);
      expected = model.register_access(OPCODE_WRITE, REG_LAST_STEP, 2, 0);
      ring_request(flits_of(register_header(OPCODE_WRITE, REG_LAST_STEP), 3, 32'h11, 32'h22), reply);
      check_reply("write with two data flits", reply, expected, RING_RESPONSE_CYCLES);
      expect_register(REG_LAST_STEP);
      expected = model.register_access(OPCODE_READ, REG_PASS_COUNT, 1, 0);
      ring_request(flits_of(register_header(OPCODE_READ, REG_PASS_COUNT), 2, 32'h0), reply);
      check_reply("read with a data flit", reply, expected, RING_RESPONSE_CYCLES);

      plan_program(0, 8, PLAN_MIXED, 16, SHARE_ALL);
      load_plan(0, 8);
      plan_program(2, 1, PLAN_MIXED, 16, SHARE_ALL);
      kept = plan_slices(0, 0, 2, 1);
      begin
        flit_queue_t flits;
        slice_queue_t none;
        flits = program_flits(8'hff, 0, 2, kept);
        flits.push_back(32'h1234_5678);
        expected = model.program_access(8'hff, 0, 2, kept, 9);
        ring_request(flits, reply);
        check_reply("program write of nine flits", reply, expected, RING_RESPONSE_CYCLES);
        flits = program_flits(8'hff, 1, 5, plan_slices(0, 1, 3, 1));
        void'(flits.pop_back());
        expected = model.program_access(8'hff, 1, 5, none, 7);
        ring_request(flits, reply);
        check_reply("program write of seven flits", reply, expected, RING_RESPONSE_CYCLES);
        flits = program_flits(8'hff, 2, 6, none);
        expected = model.program_access(8'hff, 2, 6, none, 0);
        ring_request(flits, reply);
        check_reply("program write with no data flit", reply, expected, RING_RESPONSE_CYCLES);
      end
      expect_register(REG_RING_STATUS);

      note("framing count saturates");
      for (int i = 0; i < 256; i++) begin
        expected = model.register_access(OPCODE_READ, REG_NODE_INFO, 1, 0);
        ring_request(flits_of(register_header(OPCODE_READ, REG_NODE_INFO), 2, 32'(i)), reply);
        check_reply("read with a data flit", reply, expected, RING_RESPONSE_CYCLES);
      end
      expect_register(REG_RING_STATUS);
      write_register(REG_RING_STATUS, 32'hffff_ffff);
      expect_register(REG_RING_STATUS);

      note("forwarding");
      test_forwarding();

      note("flits dropped while a response goes out");
      test_drop();
      write_register(REG_RING_STATUS, 32'h0);

      note("request while the node still handles the one before");
      busy_request();

      note("drop count saturates");
      begin
        int missing;
        int total;
        total = 0;
        for (int i = 0; i < 140; i++) begin
          drop_event(missing);
          total += missing;
        end
        model.dropped_count = 8'(total > 255 ? 255 : total);
        expect_register(REG_RING_STATUS);
        write_register(REG_RING_STATUS, 32'h0);
      end

      note("core register access during a long core reset");
      fork
        reset_pulse(RESET_CORE, LONG_RESET_NS);
      join_none
      model.core_reset();
      model.core_out_of_reset = 0;
      ring_idle(3);
      expect_register(REG_RING_STATUS);
      write_register(REG_PASS_COUNT, 32'h7);
      expect_register(REG_LAST_STEP);
      expect_register(REG_NODE_INFO);
      wait (bus.rst_core_n === 1'b1);
      ring_idle(3);
      model.core_out_of_reset = 1;
      expect_register(REG_RING_STATUS);
      expect_register(REG_PASS_COUNT);

      note("requests that the state refuses");
      power_up();
      ready_mode = READY_HIGH;
      send_program(8'h00, 0, 0, plan_slices(0, 0, 4, 1));
      start_open_run(7, 200);
      send_program(8'hff, 0, 0, plan_slices(0, 0, 4, 1));
      write_register(REG_TILE_CTRL, 32'h1);
      write_register(REG_RUN_CTRL, 32'h1);
      stop_open_run(passes);
      run_program(7, 2);
    endtask

    // Response among other traffic: a read for this node, then `traffic` from `offset` cycles after the
    // read's idle cycle. The response header is found on ring_out, and every ring_out cycle from the idle
    // cycle on is judged against the ring model around it, then the drop count. With `quiet_latency` the
    // node is ready one cycle before the response header of a quiet ring, and the model places the
    // header. Without it the model is ready in the cycle before the header found on ring_out.
    bpc_ring_model ring_model;

    // Flits that the last response case forwarded, as ring_out gave them
    flit_queue_t passed_flits;

    function automatic string slot_name(ring_slot_t slot);
      string name;
      name = "idle";
      if (slot[32])
        name = $sformatf("%h", slot[31:0]);
      return name;
    endfunction

    function automatic ring_slot_t ring_flit(bit [31:0] data);
      return {1'b1, data};
    endfunction

    // Packet of a header and random data flits
    function automatic void add_packet(ref ring_slot_t traffic [$], input bit [31:0] first, input int data_flits);
      traffic.push_back(ring_flit(first));
      repeat (data_flits)
        traffic.push_back(ring_flit($urandom));
    endfunction

    task automatic response_case(string name, bit [7:0] index, int offset, ring_slot_t traffic [$],
                                 output int first, output int header_cycle, input int quiet_latency = 0);
      response_t answer;
      ring_slot_t stream [$];
      bit [31:0] response_header;
      bit [31:0] value;
      int ready_cycle;
      string ready_note;
      int last;
      int dropped_total;

      answer = model.register_access(OPCODE_READ, index, 0, 0);
      response_header = header(OPCODE_RESPONSE, 6'd0, {10'd0, answer.status, index});
      expect_ring_quiet({name, ": before the request"});

      // Request, its idle cycle, then the traffic
      stream.push_back('0);
      for (int i = 1; i < offset; i++)
        stream.push_back('0);
      foreach (traffic[i])
        stream.push_back(traffic[i]);
      ring_drive(1'b1, register_header(OPCODE_READ, index));
      first = bus.ring_cycle + 2;
      foreach (stream[i])
        ring_drive(stream[i][32], stream[i][32] ? stream[i][31:0] : 32'($urandom));

      // Wait for the response header
      header_cycle = -1;
      while (header_cycle < 0 && bus.ring_cycle <= first + HOST_TIMEOUT_CYCLES) begin
        ring_idle(1);
        foreach (ring_log[i])
          if (header_cycle < 0 && ring_log[i].data[31:22] == {OPCODE_RESPONSE, 6'd0}
              && ring_log[i].data[7:0] == index)
            header_cycle = ring_log[i].cycle;
      end
      checks++;
      if (header_cycle < 0) begin
        fail($sformatf("%s: no response within %0d ring cycles", name, HOST_TIMEOUT_CYCLES));
        ring_log.delete();
        return;
      end
      check_true($sformatf("%s: response %0d ring cycles after the request", name, header_cycle - first),
                 header_cycle - first <= RING_RESPONSE_CYCLES);

      // Judge ring_out from the request's idle cycle on
      ready_cycle = (quiet_latency > 0) ? first + quiet_latency - 1 : header_cycle - 1;
      ring_model.respond(first, stream, ready_cycle, response_header, answer.data);
      last = first + ring_model.expected.size() - 1;
      while (bus.ring_cycle <= last + 3)
        ring_idle(1);
      if (quiet_latency > 0)
        ready_note = $sformatf(", ready in %0d", ready_cycle);
      if (ring_model.held_back)
        ready_note = {ready_note, " and held back"};
      if (traffic.size() == 0)
        note($sformatf("%s: request idle in %0d, response header out in %0d", name, first, header_cycle));
      else
        note($sformatf("%s: request idle in %0d, traffic in %0d to %0d%s, response header out in %0d, %0d dropped",
                       name, first, first + offset, first + offset + traffic.size() - 1, ready_note, header_cycle,
                       ring_model.dropped));
      while (ring_log.size() != 0 && ring_log[0].cycle < first) begin
        flit_t flit;
        flit = ring_log.pop_front();
        fail($sformatf("%s: ring_out %h in cycle %0d, before the request ended", name, flit.data, flit.cycle));
      end
      passed_flits.delete();
      foreach (ring_model.expected[i]) begin
        ring_slot_t expected;
        ring_slot_t actual;
        expected = ring_model.expected[i];
        actual = '0;
        if (ring_log.size() != 0 && ring_log[0].cycle == first + i)
          actual = ring_flit(ring_log.pop_front().data);
        if (actual[32] && first + i != header_cycle && first + i != header_cycle + 1)
          passed_flits.push_back(actual[31:0]);

        // Bits [21:12] of the response header are not judged
        if (first + i == header_cycle) begin
          expected[21:12] = '0;
          actual[21:12] = '0;
        end
        checks++;
        if (actual !== expected)
          fail($sformatf("%s: ring_out in cycle %0d (response header in %0d): expected %s, actual %s", name,
                         first + i, header_cycle, slot_name(expected), slot_name(actual)));
      end
      if (quiet_latency > 0)
        check($sformatf("%s: cycle of the response header", name), header_cycle, ring_model.header_cycle);
      if (ring_model.taken == 0)
        expect_ring_quiet({name, ": after the response"});

      // Drop count, cleared before it nears saturation
      dropped_total = int'(model.dropped_count) + ring_model.dropped;
      model.dropped_count = 8'(dropped_total > 255 ? 255 : dropped_total);
      if (ring_model.taken == 0) begin
        read_register(REG_RING_STATUS, value);
        if (model.dropped_count > 200)
          write_register(REG_RING_STATUS, 32'h0);
      end
    endtask

    // Sweep of one packet over the cycles around the response, placed by the response time on a quiet
    // ring. A point hits the mark when the packet's first flit, or its last with `mark_end`, arrives
    // `mark` cycles after the response header.
    task automatic response_sweep(string name, bit [7:0] index, bit [31:0] packet_header, int data_flits,
                                  int quiet_offset, int from, int to, int mark, bit mark_end, output bit hit);
      ring_slot_t traffic [$];
      int first;
      int header_cycle;
      hit = 0;
      for (int position = from; position <= to; position++) begin
        int offset;
        int end_cycle;
        traffic.delete();
        add_packet(traffic, packet_header, data_flits);
        offset = quiet_offset + position;
        if (offset < 1)
          continue;
        response_case($sformatf("%s, %0d cycles from the quiet response time", name, position), index, offset,
                      traffic, first, header_cycle);
        end_cycle = first + offset + (mark_end ? data_flits : 0);
        if (end_cycle - header_cycle == mark)
          hit = 1;
      end
    endtask

    task automatic test_response_gap();
      ring_slot_t traffic [$];
      reply_t reply;
      int node_offset;
      int status_offset;
      int first;
      int header_cycle;
      bit hit;

      note("response time on a quiet ring");
      write_register(REG_RING_STATUS, 32'h0);
      response_case("NODE_INFO on a quiet ring", REG_NODE_INFO, 1, traffic, first, header_cycle);
      node_offset = header_cycle - first;
      response_case("RUN_STATUS on a quiet ring", REG_RUN_STATUS, 1, traffic, first, header_cycle);
      status_offset = header_cycle - first;
      note($sformatf("response headers %0d (NODE_INFO) and %0d (RUN_STATUS) cycles after the request's idle cycle",
                     node_offset, status_offset));

      note("packet passing when the response is ready");
      add_packet(traffic, register_header(OPCODE_WRITE, REG_LAST_STEP, 6'd3), 40);
      response_case("write for a node 3 hops on, 40 data flits", REG_NODE_INFO, 1, traffic, first, header_cycle);
      check_true($sformatf("the packet's header arrives in %0d, before the idle cycle %0d ahead of the response",
                           first + 1, header_cycle - 1), first + 1 < header_cycle - 1);

      note("whole packet just forwarded ahead of a response");
      response_sweep("write for a node 4 hops on with 4 data flits, its last flit",
                     REG_RUN_STATUS, register_header(OPCODE_WRITE, REG_LAST_STEP, 6'd4), 4, status_offset - 4, -4, 1,
                     -2, 1, hit);
      check_true("a packet's last flit arrived two cycles before the response header", hit);

      note("packets arriving while the response goes out");
      response_sweep("response of another node", REG_NODE_INFO, 32'h81d0_0045, 1,
                     node_offset, 1 - node_offset, 4, 1, 0, hit);
      check_true("a response of another node arrived in the two cycles after the response header", hit);
      response_sweep("program write for a node 2 hops on with 5 data flits",
                     REG_NODE_INFO, program_header(8'h0f, 2'd1, 8'd7, 6'd2), 5, node_offset, 1 - node_offset, 4,
                     3, 0, hit);
      check_true("a program write for another node arrived in the third cycle after the response header", hit);
      response_sweep("read for a node 1 hop on with 2 data flits, after RUN_STATUS", REG_RUN_STATUS,
                     register_header(OPCODE_READ, REG_RUN_STATUS, 6'd1), 2, status_offset, -2, 4, 2, 0, hit);
      check_true("a read for another node arrived in the cycle after the response's data flit", hit);

      note("request for this node right after the response");
      traffic.delete();
      traffic.push_back(ring_flit(register_header(OPCODE_READ, REG_NODE_INFO)));
      response_case("read of NODE_INFO at the third cycle after the response", REG_NODE_INFO, node_offset + 3,
                    traffic, first, header_cycle);
      check("read of NODE_INFO taken after the response", ring_model.taken, 1);
      check("cycle of the second read after the first response header", first + node_offset + 3 - header_cycle, 3);
      ring_reply(first + node_offset + 3, reply);
      check_reply("read of NODE_INFO taken after the response", reply,
                  model.register_access(OPCODE_READ, REG_NODE_INFO, 0, 0), RING_RESPONSE_CYCLES);
      expect_register(REG_RING_STATUS);
    endtask

    // Unknown register indices are refused with BAD_REQUEST whatever the core reset
    task automatic unknown_accesses(bit [7:0] unknown [$]);
      foreach (unknown[i]) begin
        expect_register(unknown[i]);
        write_register(unknown[i], (i % 2 == 0) ? 32'hffff_ffff : $urandom);
      end
    endtask

    task automatic known_accesses(bit read_back);
      bit [7:0] known [$];
      known = '{REG_NODE_INFO, REG_RING_STATUS, REG_RUN_CTRL, REG_LAST_STEP, REG_PASS_COUNT, REG_RUN_STATUS,
                REG_TILE_CTRL};
      foreach (known[i])
        expect_register(known[i]);
      write_register(REG_NODE_INFO, 32'h0);
      write_register(REG_RING_STATUS, 32'h0);
      write_register(REG_RUN_CTRL, 32'h2);
      write_register(REG_LAST_STEP, 32'h33);
      write_register(REG_PASS_COUNT, 32'h44);
      write_register(REG_RUN_STATUS, 32'hffff_ffff);
      write_register(REG_TILE_CTRL, 32'h7);
      if (read_back)
        foreach (known[i])
          expect_register(known[i]);
    endtask

    task automatic test_unknown_index();
      bit [7:0] unknown [$];
      reply_t reply;
      response_t expected;

      unknown = '{8'h02, 8'h80, 8'h03, 8'h0f, 8'h15, 8'h1f, 8'h20, 8'h41, 8'h7f, 8'h81, 8'h90, 8'h91, 8'h94, 8'hc0,
                  8'hfe, 8'hff};

      note("unknown and known registers with the core held in reset");
      set_resets(RESET_CORE, 1'b0);
      model.core_reset();
      model.core_out_of_reset = 0;
      ring_idle(6);
      unknown_accesses(unknown);
      known_accesses(0);

      // Framing is judged ahead of the index
      expected = model.register_access(OPCODE_WRITE, 8'h80, 0, 0);
      ring_request(flits_of(register_header(OPCODE_WRITE, 8'h80)), reply);
      check_reply("write of register 80 with no data flit in reset", reply, expected, RING_RESPONSE_CYCLES);

      note("the same out of reset");
      set_resets(RESET_CORE, 1'b1);
      wait_core_up();
      unknown_accesses(unknown);
      known_accesses(1);
      expected = model.register_access(OPCODE_READ, 8'h15, 1, 0);
      ring_request(flits_of(register_header(OPCODE_READ, 8'h15), 2, 32'h0), reply);
      check_reply("read of register 15 with a data flit", reply, expected, RING_RESPONSE_CYCLES);

      note("unknown registers while running");
      plan_program(0, 8, PLAN_MIXED, 24, SHARE_ALL);
      load_plan(0, 8);
      write_register(REG_TILE_CTRL, 32'h7);
      write_register(REG_TILE_CTRL, 32'h5);
      write_register(REG_TILE_CTRL, 32'h4);
      ready_mode = READY_HIGH;
      start_open_run(7, 100);
      expect_register(8'h93);
      write_register(8'h90, 32'h2);
      write_register(8'h94, 32'h3);
      begin
        int passes;
        stop_open_run(passes);
      end
      expect_register(REG_LAST_STEP);
      expect_register(REG_TILE_CTRL);
    endtask

    // Request for another node swept across the response to a read of LAST_STEP. A point's cut counts the
    // request's flits that arrive before the node is ready. It equals the flit count when the whole request
    // arrives first, and at -4 the header arrives after the trailing idle cycle. With `loop_back` the
    // request is sent with hops 1, and the flits that leave on ring_out, now with hops 0, go back in as a
    // request for this node. The next read of LAST_STEP then shows whether that request changed the register.
    int cut_serial;

    task automatic cut_sweep(string name, bit [31:0] packet_header, int data_flits, int quiet_latency,
                             int cuts [$], bit loop_back, output int held);
      held = 0;
      foreach (cuts[i]) begin
        ring_slot_t traffic [$];
        string point;
        int offset;
        int first;
        int header_cycle;

        // Skip cuts that would need the request to start before the read has ended
        offset = quiet_latency - 1 - cuts[i];
        if (offset < 1)
          continue;
        cut_serial++;
        traffic.push_back(ring_flit(packet_header));
        for (int f = 0; f < data_flits; f++)
          traffic.push_back(ring_flit(packet_header[31:28] == OPCODE_PROGRAM ? $urandom
                                      : {8'h55, 8'(f), 8'h00, 8'(cut_serial)}));
        point = $sformatf("%s, %0d flits before the node is ready", name, cuts[i]);
        response_case(point, REG_LAST_STEP, offset, traffic, first, header_cycle, quiet_latency);
        if (ring_model.held_back)
          held++;

        // Judge what was forwarded by the framing rules
        if (passed_flits.size() != 0 && passed_flits.size() < traffic.size())
          check_true($sformatf("%s: the %0d of %0d flits forwarded are badly framed", point, passed_flits.size(),
                               traffic.size()), !well_framed(passed_flits[0][31:28], passed_flits.size() - 1));

        // Send the forwarded part to this node as its destination would see it
        if (loop_back && passed_flits.size() != 0) begin
          response_t expected;
          reply_t reply;
          expected = model.register_access(passed_flits[0][31:28], passed_flits[0][7:0], passed_flits.size() - 1,
                                           passed_flits.size() > 1 ? passed_flits[1] : 32'h0);
          ring_request(passed_flits, reply);
          note($sformatf("%s: %0d flits forwarded and sent back, answered %s", point, passed_flits.size(),
                         answer_name(reply)));
          check_reply({point, ", sent back"}, reply, expected, RING_RESPONSE_CYCLES);
          if (passed_flits.size() < traffic.size())
            check({point, ", sent back: status"}, reply.header[11:8], STATUS_FRAMING);
        end
      end
    endtask

    // Cuts from the whole request down to -4
    function automatic int_queue_t cut_range(int flits);
      int_queue_t cuts;
      for (int cut = flits; cut >= -4; cut--)
        cuts.push_back(cut);
      return cuts;
    endfunction

    task automatic test_cut_request();
      ring_slot_t none [$];
      int_queue_t lengths;
      int first;
      int header_cycle;
      int quiet_latency;
      int held;

      note("requests for other nodes cut by a response");
      write_register(REG_RING_STATUS, 32'h0);
      write_register(REG_LAST_STEP, 32'h0000_00a5);
      cut_serial = 0;
      response_case("LAST_STEP on a quiet ring", REG_LAST_STEP, 1, none, first, header_cycle);
      quiet_latency = header_cycle - first;
      note($sformatf("response header %0d cycles after the request's idle cycle, ready one cycle before",
                     quiet_latency));

      // Sweep register writes and reads, and send each forwarded part back
      lengths = '{1, 2, 3, 4};
      foreach (lengths[i]) begin
        cut_sweep($sformatf("write of LAST_STEP for a node 1 hop on with %0d data flits", lengths[i]),
                  register_header(OPCODE_WRITE, REG_LAST_STEP, 6'd1), lengths[i], quiet_latency,
                  cut_range(lengths[i] + 1), 1, held);
        check($sformatf("responses held back in the sweep of the write with %0d data flits", lengths[i]), held,
              lengths[i] > 1);
      end
      lengths = '{0, 1, 2, 3};
      foreach (lengths[i]) begin
        cut_sweep($sformatf("read of LAST_STEP for a node 1 hop on with %0d data flits", lengths[i]),
                  register_header(OPCODE_READ, REG_LAST_STEP, 6'd1), lengths[i], quiet_latency,
                  cut_range(lengths[i] + 1), 1, held);
        check($sformatf("responses held back in the sweep of the read with %0d data flits", lengths[i]), held,
              lengths[i] > 0);
      end

      // Sweep program writes from the earliest start after the read
      // The node is ready too soon after the read for a whole word to pass ahead of it, so no response
      // is held back here.
      lengths = '{8, 9, 12, 16, 17};
      foreach (lengths[i]) begin
        cut_sweep($sformatf("program write for a node 2 hops on with %0d data flits", lengths[i]),
                  program_header(8'h0f, 2'd1, 8'd9, 6'd2), lengths[i], quiet_latency,
                  '{quiet_latency - 2, 1, 0, -3, -4}, 0, held);
        check($sformatf("responses held back in the sweep of the program write with %0d data flits", lengths[i]),
              held, 0);
      end

      expect_register(REG_LAST_STEP);
      expect_register(REG_RING_STATUS);
    endtask

    // A program write refused by a run, with a core reset that starts `delay_ns` after the ring edge that
    // samples its last flit
    bit refused_reset_done;

    task automatic refused_write_case(real delay_ns, slice_queue_t data, exchange_t run_words [$]);
      response_t expected;
      reply_t reply;
      flit_queue_t flits;
      int idle_cycle;
      string name;
      name = $sformatf("program write with a core reset %0.3f ns after its last flit", delay_ns);

      // Run of six steps a pass until the reset, from cleared banks
      write_register(REG_LAST_STEP, 32'd5);
      link_expected = run_words;
      start_run();
      wait_core_cycles(30);

      // Last flit sampled at the next edge, the reset timed from it
      expected = model.program_access(8'hff, 0, 5, data, 8);
      flits = program_flits(8'hff, 0, 5, data);
      expect_ring_quiet("before the refused program write");
      foreach (flits[i])
        ring_drive(1'b1, flits[i]);
      refused_reset_done = 0;
      fork
        begin
          @(posedge bus.clk_ring);
          #(delay_ns);
          reset_pulse(RESET_CORE, RESET_NS);
          refused_reset_done = 1;
        end
      join_none
      ring_drive(1'b0, 32'($urandom));
      idle_cycle = bus.ring_cycle;
      ring_reply(idle_cycle, reply);
      wait (refused_reset_done);
      model.core_reset();
      model.core_out_of_reset = 0;
      link_expected.delete();

      // BUSY from the run, or CORE_RESET from the reset that cuts the transfer
      if (reply.answered && reply.header[11:8] == STATUS_CORE_RESET)
        expected.status = STATUS_CORE_RESET;
      check_reply(name, reply, expected, RING_RESPONSE_CYCLES);
      last_reply = reply;
      note($sformatf("%s: %s in ring cycle %0d", name, answer_name(reply), idle_cycle + reply.latency));

      // The node sees the core out of reset within four ring cycles, and the next write checks it
      wait (bus.rst_core_n === 1'b1);
      ring_idle(4);
      model.core_out_of_reset = 1;
    endtask

    task automatic test_refused_write_reset();
      slice_queue_t data;
      slice_queue_t kept;
      exchange_t written_words [$];
      exchange_t run_words [$];
      real period_ns;
      real last_ns;
      int cases;
      int busy;
      bit differs;

      plan_program(0, 6, PLAN_MIXED, 24, SHARE_ALL);
      load_plan(0, 6);

      // Refused word that the run would show if it were written
      kept = plan_slices(0, 0, 5, 1);
      do begin
        data.delete();
        data.push_back(slice_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}));
        model.save_banks();
        model.write_program(8'hff, 0, 5, data);
        model.run(5, 1);
        written_words = model.words;
        model.restore_banks();
        model.write_program(8'hff, 0, 5, kept);
        model.run(5, 1);
        model.restore_banks();
        differs = written_words.size() != model.words.size();
        foreach (written_words[i])
          if (i < model.words.size() && written_words[i] != model.words[i])
            differs = 1;
      end while (!differs);
      model.run(5, 60);
      run_words = model.words;
      model.clear_banks();

      @(posedge bus.clk_core);
      period_ns = $realtime;
      @(posedge bus.clk_core);
      period_ns = $realtime - period_ns;
      last_ns = 3 * RING_PERIOD_NS + 4.0;
      note($sformatf("core resets from 0.4 ns to %0.1f ns after the last flit, one a core cycle of %0.3f ns",
                     last_ns, period_ns));

      power_up();
      write_register(REG_PASS_COUNT, 32'h0);
      ready_mode = READY_HIGH;
      cases = 0;
      busy = 0;
      for (int k = 0; 0.4 + k * period_ns <= last_ns; k++) begin
        if (cases > 0)
          write_register(REG_TILE_CTRL, 32'h4);
        refused_write_case(0.4 + k * period_ns, data, run_words);
        cases++;
        if (last_reply.header[11:8] == STATUS_BUSY)
          busy++;
      end
      note($sformatf("%0d cases, %0d answered BUSY and %0d CORE_RESET", cases, busy, cases - busy));

      note("no refused word in the program");
      power_up();
      run_program(5, 1);
    endtask

    // Core reset alone
    task automatic test_reset_core();
      reply_t reply;
      response_t expected;
      slice_queue_t data;
      word_t old_words [TILES][4];
      flit_queue_t flits;
      int idle_cycle;
      bit found;
      int passes;
      int ones;

      note("counts in the ring domain to see them kept");
      for (int i = 0; i < 2; i++) begin
        expected = model.register_access(OPCODE_READ, REG_LAST_STEP, 1, 0);
        ring_request(flits_of(register_header(OPCODE_READ, REG_LAST_STEP), 2, 32'h0), reply);
        check_reply("read with a data flit", reply, expected, RING_RESPONSE_CYCLES);
      end

      note("long core reset while idle");
      fork
        reset_pulse(RESET_CORE, LONG_RESET_NS);
      join_none
      model.core_reset();
      model.core_out_of_reset = 0;
      ring_idle(3);
      expect_register(REG_RING_STATUS);
      expect_register(REG_NODE_INFO);
      write_register(REG_PASS_COUNT, 32'h9);
      expect_register(REG_LAST_STEP);
      write_register(REG_RUN_CTRL, 32'h1);
      send_program(8'hff, 0, 0, plan_slices(0, 0, 0, 1));
      wait (bus.rst_core_n === 1'b1);
      ring_idle(3);
      model.core_out_of_reset = 1;
      expect_register(REG_RING_STATUS);

      note("core reset of minimum length during a run");
      plan_program(0, 12, PLAN_MIXED, 24, SHARE_UPPER);
      load_plan(0, 12);
      power_up();
      ready_mode = READY_HIGH;
      start_open_run(11, 400);
      repeat (150)
        @(posedge bus.clk_core);
      model.core_reset();
      model.core_out_of_reset = 0;
      reset_pulse(RESET_CORE, RESET_NS);
      link_expected.delete();
      wait_core_up();
      expect_register(REG_LAST_STEP);
      expect_register(REG_PASS_COUNT);
      expect_register(REG_RUN_STATUS);
      expect_register(REG_TILE_CTRL);
      expect_register(REG_RING_STATUS);

      note("the program survives the core reset");
      power_up();
      run_program(11, 2);

      note("core reset while the link holds a word");
      ready_mode = READY_LOW;
      start_open_run(11, 8);
      repeat (200)
        @(posedge bus.clk_core);
      model.core_reset();
      model.core_out_of_reset = 0;
      reset_pulse(RESET_CORE, RESET_NS);
      link_expected.delete();
      ready_mode = READY_HIGH;
      repeat (300)
        @(posedge bus.clk_core);
      wait_core_up();
      expect_register(REG_RUN_STATUS);
      power_up();
      run_program(11, 1);

      note("core reset during a program write packet");
      for (int t = 0; t < TILES; t++)
        for (int n = 0; n < 4; n++)
          old_words[t][n] = model.program_word[t][n];
      plan_program(0, 4, PLAN_MIXED, 24, SHARE_ALL);
      for (int n = 0; n < 4; n++)
        data.push_back(plan[0][n][SRAM_BITS-1:0]);
      flits = program_flits(8'hff, 0, 0, data);
      expect_ring_quiet("before the cut packet");
      foreach (flits[i]) begin
        ring_drive(1'b1, flits[i]);
        if (i == 1 + 8 * 2 + 6) begin
          fork
            reset_pulse(RESET_CORE, RESET_NS);
          join_none
        end
      end
      ring_drive(1'b0, 32'($urandom));
      idle_cycle = bus.ring_cycle;
      ring_reply(idle_cycle, reply);
      model.core_reset();
      model.core_out_of_reset = 0;
      check_true("program write cut by a core reset is answered", reply.answered);
      check_true($sformatf("it is answered OK or CORE_RESET (%s)", status_name(reply.header[11:8])),
                 reply.header[11:8] inside {STATUS_OK, STATUS_CORE_RESET});
      wait_core_up();
      power_up();
      capture_run(3, 1);
      found = 0;
      for (int combination = (reply.header[11:8] == STATUS_OK) ? 15 : 0; combination < 16 && !found;
           combination++) begin
        for (int n = 0; n < 4; n++)
          for (int t = 0; t < TILES; t++) begin
            model.program_word[t][n] = old_words[t][n];
            if (combination[n])
              model.program_word[t][n][SRAM_BITS-1:0] = data[n];
          end
        if (model_matches_capture(3, 1)) begin
          found = 1;
          note($sformatf("words written before the cut: %04b", combination[3:0]));
        end
      end
      check_true("every word of the cut packet is either written whole or not at all", found);
      model.run(3, 1);

      note("register write in the first ring cycle after a core reset");
      first_access_case(RESET_CORE);

      note("program write in the first ring cycle after a core reset");
      for (int t = 0; t < TILES; t++)
        old_words[t][0] = model.program_word[t][0];
      plan_program(0, 1, PLAN_MIXED, 24, SHARE_ALL);
      data.delete();
      data.push_back(plan[0][0][SRAM_BITS-1:0]);
      @(posedge bus.clk_ring);
      #1.3;
      model.core_reset();
      model.core_out_of_reset = 0;
      reset_pulse(RESET_CORE, RESET_NS);
      ring_request(program_flits(8'hff, 0, 0, data), reply);
      check_true("program write after a core reset is answered OK or CORE_RESET",
                 reply.answered && reply.header[11:8] inside {STATUS_OK, STATUS_CORE_RESET});
      if (reply.header[11:8] == STATUS_OK)
        model.write_program(8'hff, 0, 0, data);
      note($sformatf("answered %s", status_name(reply.header[11:8])));
      wait_core_up();
      power_up();
      run_program(3, 2);

      // The parity read-back gives the same words from all ones as from all zeros, so the inverting
      // table is used here to tell banks that the core reset cleared from banks that it missed.
      note("banks cleared by a core reset, tiles brought up with TILE_CTRL 0x1 and 0x4 only");
      plan_readback(16'h5555);
      load_plan(0, READBACK_STEPS);

      // Fill every bank entry with a one
      write_register(REG_TILE_CTRL, 32'h6);
      write_register(REG_TILE_CTRL, 32'h4);
      run_program(READBACK_STEPS - 1, 1);
      ones = 0;
      foreach (model.bank[t, s, e])
        ones += model.bank[t][s][e];
      check("bank entries at one before the core reset", ones, TILES * SLOTS * BANK_DEPTH);

      // Reset the core and release the tile reset with the tile clocks still off
      model.core_reset();
      model.core_out_of_reset = 0;
      reset_pulse(RESET_CORE, RESET_NS);
      wait_core_up();
      expect_register(REG_TILE_CTRL);
      write_register(REG_TILE_CTRL, 32'h1);
      write_register(REG_TILE_CTRL, 32'h4);

      // Read every entry back as a zero
      run_program(READBACK_STEPS - 1, 1);
    endtask

    // Ring reset alone
    task automatic test_reset_ring();
      reply_t reply;
      response_t expected;
      flit_queue_t flits;
      slice_queue_t data;
      bit [31:0] status;
      bit [31:0] value;
      flit_t forward [$];
      int idle_cycle;
      int fall_cycle;
      int passes;

      plan_program(0, 16, PLAN_MIXED, 24, SHARE_UPPER);
      load_plan(0, 16);
      power_up();

      note("ring reset during a run");
      for (int i = 0; i < 2; i++) begin
        expected = model.register_access(OPCODE_READ, REG_LAST_STEP, 1, 0);
        ring_request(flits_of(register_header(OPCODE_READ, REG_LAST_STEP), 2, 32'h0), reply);
        check_reply("read with a data flit", reply, expected, RING_RESPONSE_CYCLES);
      end
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      start_open_run(15, 400);
      repeat (100)
        @(posedge bus.clk_core);
      model.ring_reset();
      reset_pulse(RESET_RING, RESET_NS);
      ring_idle(5);
      expect_register(REG_RING_STATUS);
      expect_register(REG_LAST_STEP);
      read_run_status(status);
      check_true($sformatf("RUN_STATUS %h shows the run still going after a ring reset", status), status[0]);
      stop_open_run(passes);

      note("ring reset in the middle of a program write packet");
      write_register(REG_LAST_STEP, 32'd7);
      plan_program(0, 6, PLAN_MIXED, 24, SHARE_ALL);
      for (int n = 0; n < 6; n++)
        data.push_back(plan[0][n][SRAM_BITS-1:0]);
      flits = program_flits(8'hff, 0, 0, data);
      expect_ring_quiet("before the cut packet");
      for (int i = 0; i <= 1 + 8 * 2 + 1; i++)
        ring_drive(1'b1, flits[i]);
      fork
        reset_pulse(RESET_RING, RESET_NS);
      join_none
      model.ring_reset();
      data = data[0:1];
      model.write_program(8'hff, 0, 0, data);

      // Keep the packet going through the reset, then flits that would act if taken as headers
      for (int i = 1 + 8 * 2 + 2; i < 1 + 8 * 4; i++)
        ring_drive(1'b1, flits[i]);
      wait (bus.rst_ring_n === 1'b1);
      for (int i = 0; i < 3; i++) begin
        ring_drive(1'b1, register_header(OPCODE_WRITE, REG_LAST_STEP, 6'd1));
        ring_drive(1'b1, register_header(OPCODE_WRITE, REG_LAST_STEP));
        ring_drive(1'b1, register_header(OPCODE_WRITE, REG_LAST_STEP));
      end
      ring_drive(1'b1, 32'h3);
      ring_drive(1'b0, 32'($urandom));
      idle_cycle = bus.ring_cycle;
      ring_reply(idle_cycle, reply);
      check_true("no response and no flit out for a packet cut by a ring reset", !reply.answered);
      expect_register(REG_RING_STATUS);
      expect_register(REG_LAST_STEP);
      run_program(5, 2);

      note("access in the first ring cycle after a ring reset");
      first_access_case(RESET_RING);

      note("ring reset while a packet passes to another node");
      flits = program_flits(8'h01, 1, 0, data, 6'd3);
      forward.delete();
      expect_ring_quiet("before the passing packet");
      foreach (flits[i]) begin
        flit_t flit;
        ring_drive(1'b1, flits[i]);
        flit.cycle = bus.ring_cycle + 1;
        flit.data = (i == 0) ? forwarded_header(flits[i]) : flits[i];
        forward.push_back(flit);
        if (i == 7) begin
          fall_cycle = bus.ring_cycle;
          fork
            reset_pulse(RESET_RING, RESET_NS);
          join_none
        end
      end
      ring_idle(8);
      model.ring_reset();
      check_true($sformatf("%0d flits forwarded before the node reset acts", ring_log.size()),
                 ring_log.size() >= 7 && ring_log.size() <= 11);
      foreach (ring_log[i])
        if (i < forward.size()) begin
          check($sformatf("flit %0d forwarded before the reset", i), ring_log[i].data, forward[i].data);
          check($sformatf("cycle of flit %0d", i), ring_log[i].cycle, forward[i].cycle);
        end
      ring_log.delete();
      expect_register(REG_RING_STATUS);
      expect_register(REG_PASS_COUNT);
    endtask

    // Request for another node with a ring reset that acts from `offset` cycles after the header arrives.
    // ring_out is judged in every cycle against the ring model, and `passed` returns the flits that left.
    // The stream goes on idle until the node has seen an idle cycle after its reset ends.
    task automatic reset_cut_case(string name, flit_queue_t flits, int offset, output flit_queue_t passed);
      ring_slot_t stream [$];
      int lead;
      int length;
      int first;
      int reset_cycle;
      string extra;

      // Lead in far enough to drop rst_ring_n three edges ahead of the acting edge
      lead = (offset < 1) ? 2 - offset : 1;
      length = lead + flits.size() + 1;
      if (length < lead + offset + 7)
        length = lead + offset + 7;
      for (int i = 0; i < length; i++)
        stream.push_back((i >= lead && i < lead + flits.size()) ? ring_flit(flits[i - lead]) : ring_slot_t'(0));

      // Drive the stream, with rst_ring_n falling 1.7 ns after the third edge before the reset acts
      expect_ring_quiet({name, ": before the request"});
      first = 0;
      reset_cycle = 0;
      foreach (stream[i]) begin
        ring_drive(stream[i][32], stream[i][32] ? stream[i][31:0] : 32'($urandom));
        if (i == 0) begin
          first = bus.ring_cycle + 1;
          reset_cycle = first + lead + offset;
        end
        if (bus.ring_cycle == reset_cycle - 3)
          fork
            begin
              #1.7;
              reset_pulse(RESET_RING, RESET_NS);
            end
          join_none
      end
      ring_idle(3);
      model.ring_reset();

      // Judge every cycle of the stream
      ring_model.reset_cut(first, stream, reset_cycle);
      while (ring_log.size() != 0 && ring_log[0].cycle < first) begin
        flit_t flit;
        flit = ring_log.pop_front();
        fail($sformatf("%s: ring_out %h in cycle %0d, before the request", name, flit.data, flit.cycle));
      end
      passed.delete();
      foreach (ring_model.expected[i]) begin
        ring_slot_t actual;
        actual = '0;
        if (ring_log.size() != 0 && ring_log[0].cycle == first + i)
          actual = ring_flit(ring_log.pop_front().data);
        if (actual[32])
          passed.push_back(actual[31:0]);
        checks++;
        if (actual !== ring_model.expected[i])
          fail($sformatf("%s: ring_out in cycle %0d (header in %0d, reset from %0d): expected %s, actual %s", name,
                         first + i, first + lead, reset_cycle, slot_name(ring_model.expected[i]),
                         slot_name(actual)));
      end
      expect_ring_quiet({name, ": after the reset"});
      if (ring_model.one_more)
        extra = ", one at the reset's first edge";
      note($sformatf("%s: header in %0d, idle in %0d, rst_ring_n low after %0d, reset from %0d, %0d flits forwarded%s",
                     name, first + lead, first + lead + flits.size(), reset_cycle - 3, reset_cycle, passed.size(),
                     extra));
    endtask

    // Sweep of the reset's first edge from the cycle before the header to the one after the request's idle
    // cycle. Each request goes out with hops 1, so the part that leaves is a request for this node, and it
    // is sent back as its destination would see it. Each program write goes to a slice and steps of its
    // own, so that one run at the end shows every word kept.
    int reset_serial;

    task automatic reset_cut_sweep(string name, bit [3:0] opcode, int data_flits, output int extended);
      extended = 0;
      for (int offset = -1; offset <= data_flits + 2; offset++) begin
        flit_queue_t flits;
        flit_queue_t passed;
        response_t expected;
        reply_t reply;
        string point;

        reset_serial++;
        point = $sformatf("%s, reset from %0d cycles after the header", name, offset);
        if (opcode == OPCODE_PROGRAM) begin
          slice_queue_t words;
          int slice;
          slice = (offset + 1) % SLICES;
          for (int j = 0; j < data_flits / 8; j++) begin
            word_t word;
            word = random_word(PLAN_MIXED, 24);
            words.push_back(word[slice * SRAM_BITS +: SRAM_BITS]);
          end
          flits = program_flits(8'hff, slice, 2 * ((offset + 1) / SLICES), words, 6'd1);
        end else begin
          flits.push_back(register_header(opcode, REG_LAST_STEP, 6'd1));
          for (int f = 0; f < data_flits; f++)
            flits.push_back({8'h55, 8'(f), 8'h00, 8'(reset_serial)});
        end
        reset_cut_case(point, flits, offset, passed);
        if (ring_model.one_more)
          extended++;
        if (passed.size() != 0 && passed.size() < flits.size())
          check_true($sformatf("%s: the %0d of %0d flits forwarded are badly framed", point, passed.size(),
                               flits.size()), !well_framed(passed[0][31:28], passed.size() - 1));

        // Flits discarded after the reset are not counted
        if (offset < 0)
          expect_register(REG_RING_STATUS);
        if (passed.size() == 0)
          continue;

        // Send the part that left back to this node, with the program words it completes
        if (opcode == OPCODE_PROGRAM) begin
          slice_queue_t kept;
          for (int j = 0; j < (passed.size() - 1) / 8; j++) begin
            slice_t word;
            for (int f = 0; f < 8; f++)
              word[32 * f +: 32] = passed[1 + 8 * j + f];
            kept.push_back(word);
          end
          expected = model.program_access(passed[0][17:10], int'(passed[0][9:8]), int'(passed[0][7:0]), kept,
                                          passed.size() - 1);
        end else begin
          expected = model.register_access(passed[0][31:28], passed[0][7:0], passed.size() - 1,
                                           passed.size() > 1 ? passed[1] : 32'h0);
        end
        ring_request(passed, reply);
        note($sformatf("%s: %0d flits sent back, answered %s", point, passed.size(), answer_name(reply)));
        check_reply({point, ", sent back"}, reply, expected, RING_RESPONSE_CYCLES);
        if (passed.size() < flits.size())
          check({point, ", sent back: status"}, reply.header[11:8], STATUS_FRAMING);
        if (opcode == OPCODE_WRITE)
          expect_register(REG_LAST_STEP);
      end
    endtask

    // Requests for other nodes cut by a ring reset, each part that leaves sent back to this node
    task automatic test_reset_cut();
      int extended;

      note("requests for other nodes cut by a ring reset");
      write_register(REG_LAST_STEP, 32'h0000_00a5);
      reset_serial = 0;
      reset_cut_sweep("program write for a node 1 hop on with 16 data flits", OPCODE_PROGRAM, 16, extended);
      check("flits forwarded at the reset's first edge in the sweep of the program write", extended, 1);
      reset_cut_sweep("write of LAST_STEP for a node 1 hop on with 4 data flits", OPCODE_WRITE, 4, extended);
      check("flits forwarded at the reset's first edge in the sweep of the write", extended, 1);
      reset_cut_sweep("read of LAST_STEP for a node 1 hop on with 2 data flits", OPCODE_READ, 2, extended);
      check("flits forwarded at the reset's first edge in the sweep of the read", extended, 1);
      expect_register(REG_RING_STATUS);

      note("run over the steps of the program writes sent back");
      ready_mode = READY_HIGH;
      run_program(15, 1);
    endtask

    // Resets in each ring cycle of a ring-to-core transfer
    function automatic string reset_name(int kind);
      string name;
      name = "core and ring";
      if (kind == RESET_CORE)
        name = "core";
      if (kind == RESET_RING)
        name = "ring";
      return name;
    endfunction

    // Reset started a given number of ring cycles after the idle cycle that ends a request
    task automatic reset_into_request(int kind, int offset, flit_queue_t flits, output reply_t reply);
      int idle_cycle;
      expect_ring_quiet("before the transfer");
      ring_send(flits, idle_cycle);
      while (bus.ring_cycle < idle_cycle + offset)
        @(posedge bus.clk_ring);
      #1.7;
      fork
        reset_pulse(kind, RESET_NS);
      join_none

      // A node in reset sends nothing, so only a response that went out before it can arrive
      if (kind == RESET_CORE) begin
        ring_reply(idle_cycle, reply);
        wait (bus.rst_core_n === 1'b1);
      end else begin
        #(RESET_NS);
        ring_idle(6);
        ring_parse(idle_cycle, reply, 1);
        if (reply.answered)
          check_true($sformatf("response of a request before the %s reset goes out before it", reset_name(kind)),
                     reply.latency <= offset + 3);
      end
      if (kind != RESET_RING) begin
        model.core_reset();
        model.core_out_of_reset = 0;
      end
      if (kind != RESET_CORE)
        model.ring_reset();
    endtask

    task automatic transfer_case(int kind, int offset);
      reply_t reply;
      bit [31:0] value;
      string name;
      name = $sformatf("%s reset %0d ring cycles into a write of PASS_COUNT", reset_name(kind), offset);

      write_register(REG_PASS_COUNT, 32'h5555);
      reset_into_request(kind, offset, flits_of(register_header(OPCODE_WRITE, REG_PASS_COUNT), 2, 32'haaaa), reply);
      if (kind == RESET_CORE)
        check_true($sformatf("%s: answered within %0d ring cycles", name, RING_RESPONSE_CYCLES),
                   reply.answered && reply.latency <= RING_RESPONSE_CYCLES);
      if (reply.answered && kind == RESET_RING)
        check({name, ": status"}, reply.header[11:8], STATUS_OK);
      if (reply.answered && kind != RESET_RING)
        check_true($sformatf("%s: status %s is OK or CORE_RESET", name, status_name(reply.header[11:8])),
                   reply.header[11:8] inside {STATUS_OK, STATUS_CORE_RESET});
      if (kind != RESET_RING)
        wait_core_up();
      read_value(REG_PASS_COUNT, value);

      // Whole outcomes only; a core reset clears the register in any case
      if (kind == RESET_RING) begin
        checks++;
        if (!(value == 32'h5555 && !reply.answered || value == 32'haaaa))
          fail($sformatf("%s: PASS_COUNT %h after a write of aaaa over 5555 (%s)", name, value,
                         answer_name(reply)));
      end else begin
        check({name, ": PASS_COUNT"}, value, 0);
      end
      note($sformatf("%s: %s, PASS_COUNT %h", name, answer_name(reply), value));
      model.pass_count = value[15:0];
    endtask

    // Access in the first ring cycle after a reset ends; the node's own reset ends three cycles after the release
    task automatic first_access_case(int kind);
      reply_t reply;
      bit [31:0] value;
      bit [31:0] earlier;
      string name;
      name = $sformatf("write in the first ring cycle after a %s reset", reset_name(kind));

      earlier = (kind == RESET_RING) ? 32'(model.pass_count) : 32'h0;
      @(posedge bus.clk_ring);
      #1.3;
      if (kind != RESET_RING) begin
        model.core_reset();
        model.core_out_of_reset = 0;
      end
      if (kind != RESET_CORE)
        model.ring_reset();
      reset_pulse(kind, RESET_NS);
      if (kind != RESET_CORE)
        ring_idle(2);
      ring_request(flits_of(register_header(OPCODE_WRITE, REG_PASS_COUNT), 2, 32'h0f0f), reply);
      if (kind == RESET_CORE)
        check_true({name, ": answered"}, reply.answered);
      if (reply.answered)
        check_true($sformatf("%s: status %s is OK or CORE_RESET", name, status_name(reply.header[11:8])),
                   reply.header[11:8] inside {STATUS_OK, STATUS_CORE_RESET});
      if (kind != RESET_RING)
        wait_core_up();
      ring_idle(2);
      read_value(REG_PASS_COUNT, value);
      if (reply.answered && reply.header[11:8] == STATUS_OK)
        check({name, ": PASS_COUNT after OK"}, value, 32'h0f0f);
      else
        check({name, ": PASS_COUNT after no write"}, value, earlier);
      note($sformatf("%s: %s", name, answer_name(reply)));
      model.pass_count = value[15:0];
    endtask

    task automatic program_transfer_case(int kind, int offset);
      reply_t reply;
      slice_queue_t data;
      slice_queue_t old;
      bit written;
      bit unwritten;
      string name;
      name = $sformatf("%s reset %0d ring cycles into a program write", reset_name(kind), offset);
      old.push_back(model.program_slice(0, 1, 0));
      data.push_back(slice_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}));

      reset_into_request(kind, offset, program_flits(8'hff, 0, 1, data), reply);
      if (kind == RESET_CORE)
        check_true($sformatf("%s: answered OK or CORE_RESET within %0d ring cycles", name, RING_RESPONSE_CYCLES),
                   reply.answered && reply.header[11:8] inside {STATUS_OK, STATUS_CORE_RESET}
                   && reply.latency <= RING_RESPONSE_CYCLES);
      else if (reply.answered)
        check({name, ": status"}, reply.header[11:8], STATUS_OK);
      if (kind == RESET_CORE)
        wait_core_up();

      // A complete word is kept by a ring reset; a core reset keeps it or drops it whole
      power_up();
      capture_run(3, 1);
      model.write_program(8'hff, 0, 1, data);
      written = model_matches_capture(3, 1);
      model.write_program(8'hff, 0, 1, old);
      unwritten = model_matches_capture(3, 1);
      if (kind == RESET_CORE && !(reply.answered && reply.header[11:8] == STATUS_OK))
        check_true({name, ": word written whole or not at all"}, written || unwritten);
      else
        check_true({name, ": word written"}, written);
      if (written)
        model.write_program(8'hff, 0, 1, data);
      note($sformatf("%s: %s, word %0s", name, answer_name(reply), written ? "written" : "not written"));
    endtask

    task automatic sweep_transfer(int kind, int latency);
      for (int offset = 0; offset <= latency + 1; offset++)
        transfer_case(kind, offset);
    endtask

    task automatic sweep_program_transfer(int kind, int latency);
      for (int offset = 0; offset <= latency + 1; offset++)
        program_transfer_case(kind, offset);
    endtask

    task automatic test_reset_transfer();
      int latency;

      write_register(REG_PASS_COUNT, 32'h1);
      latency = last_reply.latency;
      note($sformatf("register write answered after %0d ring cycles", latency));
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
        sweep_transfer(kind, latency);
        first_access_case(kind);
      end

      plan_program(0, 4, PLAN_MIXED, 24, SHARE_ALL);
      load_plan(0, 4);
      power_up();
      ready_mode = READY_HIGH;
      send_program(8'hff, 0, 1, plan_slices(0, 0, 1, 1));
      latency = last_reply.latency;
      note($sformatf("program write answered after %0d ring cycles", latency));
      for (int kind = RESET_CORE; kind <= RESET_RING; kind++)
        sweep_program_transfer(kind, latency);
    endtask

    // Run of `last` + 1 steps a pass whose link_held the interface gives as `expected`
    task automatic held_run(string name, bit expected, int last = 15, int passes = 2);
      bit [31:0] value;
      run_program(last, passes);
      read_register(REG_RUN_STATUS, value);
      check($sformatf("link_held after a run with %s", name), value[2], expected);
      note($sformatf("%s: link_held %0b, %0d steps held", name, value[2], link_model.holds));
    endtask

    // RUN_STATUS read in a known core cycle, `read_latency` cycles after the end of its request. A
    // one-cycle gap in ready can be placed `gap_ahead` cycles before that cycle.
    int read_latency;

    task automatic timed_status_read(int gap_ahead, output bit [31:0] value, output int sample);
      reply_t reply;
      response_t expected;
      int idle_cycle;
      expected = '0;
      expected.answered = 1;
      expected.status = STATUS_OK;
      expected.index = REG_RUN_STATUS;
      expect_ring_quiet("before a timed read");
      ring_send(flits_of(register_header(OPCODE_READ, REG_RUN_STATUS)), idle_cycle);
      sample = request_end_core + read_latency;
      if (gap_ahead > 0)
        set_gap(-1, 1, 0, sample - gap_ahead);
      ring_reply(idle_cycle, reply);
      expected.data = reply.data;
      check_reply("timed read of RUN_STATUS", reply, expected, RING_RESPONSE_CYCLES);
      value = reply.data;
    endtask

    // Judge a timed read once the run is replayed. Its next step field, the step issued in the cycle
    // or the one to issue next, confirms the sample cycle.
    function automatic void judge_timed_read(string name, bit [31:0] value, int sample, bit expected, int pass_steps);
      int c;
      c = sample - run_start_cycle;
      check($sformatf("%s: next step in RUN_STATUS %h read in cycle %0d of the run", name, value, c), value[15:8],
            link_model.steps_issued[c - 1] % pass_steps);
      check($sformatf("%s: link_held in cycle %0d of the run", name, c), value[2], expected);
      check($sformatf("%s: link_held of the link buffer model", name), link_model.held[c], expected);
    endfunction

    // Latency of a RUN_STATUS read in a run with the link ready. Step 0 is issued in the cycle after
    // the start cycle, which the first word gives, and with no step held the next step field shows
    // step n in cycle n + 1 of the run.
    task automatic measure_read_latency(int base);
      bit [31:0] value;
      int start;
      int estimate;
      int sample;
      wait_words(base + 1, 2000);
      start = -1;
      for (int i = 0; i < trace_valid.size() && start < 0; i++)
        if (trace_valid[i])
          start = link_trace_first + i - FIRST_WORD_CYCLES;
      read_run_status(value);
      estimate = status_reads[$].request_end + start_latency;
      sample = start + 1 + int'(value[15:8]);
      while (sample + 32 < estimate)
        sample += 64;
      read_latency = sample - status_reads[$].request_end;
      check_true($sformatf("RUN_STATUS %h read with no step held shows running and not link_held", value),
                 value[2:0] == 3'b001);
      note($sformatf("RUN_STATUS read %0d cycles after its request: next step %0d, %0d cycles after the start",
                     read_latency, value[15:8], sample - start));
    endtask

    // RUN_STATUS from the first ring cycle after a reset ends, repeated until the node carries it out
    task automatic status_after_reset(int kind, output bit [31:0] value);
      reply_t reply;
      response_t expected;
      int tries;
      bit done;
      if (kind == RESET_RING)
        ring_idle(2);
      tries = 0;
      done = 0;
      while (!done && tries < 8) begin
        ring_request(flits_of(register_header(OPCODE_READ, REG_RUN_STATUS)), reply);
        tries++;
        if (kind == RESET_CORE && reply.answered && reply.header[11:8] == STATUS_CORE_RESET)
          continue;
        if (kind == RESET_RING && !reply.answered)
          continue;
        model.core_out_of_reset = 1;
        expected = model.register_access(OPCODE_READ, REG_RUN_STATUS, 0, 0);
        if (kind == RESET_RING && model.running) begin
          expected.data = reply.data;
          check_true($sformatf("RUN_STATUS %h after a ring reset in mid-run shows the run", reply.data),
                     reply.data[0] === 1'b1);
        end
        check_reply($sformatf("read RUN_STATUS %0d after the %s reset", tries, reset_name(kind)), reply, expected,
                    RING_RESPONSE_CYCLES);
        value = reply.data;
        done = 1;
      end
      check_true($sformatf("RUN_STATUS answered within %0d reads after the %s reset", tries, reset_name(kind)), done);
      note($sformatf("RUN_STATUS %h in read %0d after the %s reset", value, tries, reset_name(kind)));
    endtask

    // RUN_STATUS.link_held: which gaps in ready hold a step, when the bit is read, and what clears it
    task automatic test_link_held();
      bit [31:0] status;
      bit [31:0] value;
      bit [31:0] timed [3];
      int sample [3];
      bit held;
      int base;
      int passes;
      int left;
      plan_program(0, 64, PLAN_MIXED, 24, SHARE_UPPER);
      load_plan(0, 64);
      power_up();

      note("gaps that the buffer absorbs");
      ready_mode = READY_HIGH;
      held_run("the link always ready", 0);
      set_gap(0, 0, 1);
      held_run("ready low until the first word, raised in its first cycle", 0);
      set_gap(30, 40);
      held_run("a gap of 40 cycles from the cycle in which the last word enters the buffer", 0);

      note("gaps that hold a step");
      set_gap(0, 1, 1);
      held_run("ready low through the first cycle of the first word", 1);
      set_gap(12, 1);
      held_run("one cycle of valid without ready in mid-stream", 1);
      check("that cycle holds the step two cycles later", link_model.first_hold + 1,
            gap_first_cycle - run_start_cycle + 2);
      set_gap(12, 5);
      held_run("five such cycles in mid-stream", 1);
      check("steps held by a gap of five cycles", link_model.holds, 5);

      // The gap starts in the cycle of drain step 3 and holds drain step 5
      note("gap from one cycle before the last word enters, read while the drain waits");
      base = link_count;
      configure_run(15, 2);
      model.run(15, 2);
      queue_words();
      set_gap(29, 100000);
      start_run();
      wait (gap_begun);
      wait_core_cycles(20);
      read_run_status(status);
      check("RUN_STATUS while drain step 5 is held", status[2:0], 3'b111);
      ready_mode = READY_HIGH;
      wait_run_end(status);
      wait_words(base + 32, 20000);
      wait_core_cycles(20);
      held = settle_link(32);
      check("RUN_STATUS after a run whose fifth drain step was held", status, run_status_value(0, 0, 1, 0, 2));
      check("the first step held is the fifth drain step", link_model.steps_issued[link_model.first_hold], 32 + 4);
      model.run_finished(2, held);
      link_expected.delete();

      note("a stop leaves the bit, a new start clears it");
      set_gap(5, 1);
      start_open_run(15, 64);
      wait_core_cycles(150);
      stop_open_run(passes);
      read_register(REG_RUN_STATUS, value);
      check("link_held after a stop", value[2], 1);

      // Reads in known cycles of runs with the link ready: before any hold, in the cycle that holds a
      // step, and in the first cycle in which the held step is missing
      note("RUN_STATUS read in known cycles of a run");
      ready_mode = READY_HIGH;
      base = link_count;
      configure_run(63, 8);
      model.run(63, 8);
      queue_words();
      start_run();
      measure_read_latency(base);
      timed_status_read(0, timed[0], sample[0]);
      timed_status_read(1, timed[1], sample[1]);
      wait_run_end(status);
      wait_words(base + 512, 20000);
      wait_core_cycles(20);
      held = settle_link(512);
      judge_timed_read("read after the start, no step held", timed[0], sample[0], 0, 64);
      judge_timed_read("read in the cycle that holds a step", timed[1], sample[1], 0, 64);
      check("RUN_STATUS after it", status, run_status_value(0, 0, 1, 0, 8));
      model.run_finished(8, held);
      link_expected.delete();
      note($sformatf("timed reads in cycles %0d and %0d of the run", sample[0] - run_start_cycle,
                     sample[1] - run_start_cycle));

      base = link_count;
      write_register(REG_PASS_COUNT, 32'd4);
      model.run(63, 4);
      queue_words();
      ready_mode = READY_HIGH;
      start_run();
      measure_read_latency(base);
      timed_status_read(2, timed[2], sample[2]);
      wait_run_end(status);
      wait_words(base + 256, 20000);
      wait_core_cycles(20);
      held = settle_link(256);
      judge_timed_read("read in the first cycle without the held step", timed[2], sample[2], 1, 64);
      check("RUN_STATUS after it", status, run_status_value(0, 0, 1, 0, 4));
      model.run_finished(4, held);
      link_expected.delete();
      note($sformatf("timed read in cycle %0d of the run, first step held in cycle %0d", sample[2] - run_start_cycle,
                     link_model.first_hold));

      // Ready stays low from the cycle in which the last word enters, so the run ends with words
      // in the buffer, and the next run starts behind them
      note("start while the buffer holds words of the last run");
      base = link_count;
      configure_run(15, 2);
      model.run(15, 2);
      queue_words();
      set_gap(30, 100000);
      start_run();
      wait_run_end(status);
      wait_core_cycles(20);
      held = settle_link(32);
      left = 32 - (link_count - base);
      check("RUN_STATUS after a run that left words in the buffer", status, run_status_value(0, 0, 0, 0, 2));
      check("words left in the buffer", left, link_model.buffered[link_model.buffered.size() - 1]);
      model.run_finished(2, held);
      base = link_count;
      write_register(REG_PASS_COUNT, 32'd1);
      model.run(15, 1);
      queue_words();
      start_run();
      wait_core_cycles(60);
      read_run_status(status);
      check("RUN_STATUS of the run behind the old words", status[2:0], 3'b101);
      ready_mode = READY_HIGH;
      wait_run_end(status);
      wait_words(base + left + 16, 20000);
      wait_core_cycles(20);
      held = settle_link(16, start_request_core + start_latency, left);
      check("RUN_STATUS after the run behind the old words", status, run_status_value(0, 0, 1, 0, 1));
      model.run_finished(1, held);
      link_expected.delete();
      note($sformatf("%0d words of the last run in the buffer at the start, first step held in cycle %0d", left,
                     link_model.first_hold));
      held_run("the link always ready after it", 0);

      note("core reset in mid-run");
      ready_mode = READY_LOW;
      start_open_run(15, 8);
      wait_core_cycles(200);
      read_run_status(status);
      check("RUN_STATUS of a run stalled by the link", status[2:0], 3'b101);
      model.core_reset();
      model.core_out_of_reset = 0;
      reset_pulse(RESET_CORE, RESET_NS);
      link_expected.delete();
      ready_mode = READY_HIGH;
      status_after_reset(RESET_CORE, value);
      check("link_held after a core reset in mid-run", value[2], 0);
      wait_core_up();
      power_up();

      note("core reset while idle");
      set_gap(12, 1);
      held_run("one cycle of valid without ready in mid-stream", 1);
      model.core_reset();
      model.core_out_of_reset = 0;
      reset_pulse(RESET_CORE, RESET_NS);
      status_after_reset(RESET_CORE, value);
      check("link_held after a core reset while idle", value[2], 0);
      wait_core_up();
      power_up();

      note("ring reset while idle");
      set_gap(12, 1);
      held_run("one cycle of valid without ready in mid-stream", 1);
      @(posedge bus.clk_ring);
      #1.3;
      model.ring_reset();
      reset_pulse(RESET_RING, RESET_NS);
      status_after_reset(RESET_RING, value);
      check("link_held after a ring reset while idle", value[2], 1);

      note("ring reset in mid-run");
      held_run("the link always ready", 0);
      ready_mode = READY_LOW;
      start_open_run(15, 64);
      wait_core_cycles(200);
      @(posedge bus.clk_ring);
      #1.3;
      model.ring_reset();
      reset_pulse(RESET_RING, RESET_NS);
      status_after_reset(RESET_RING, value);
      check("link_held after a ring reset in mid-run", value[2], 1);
      ready_mode = READY_HIGH;
      stop_open_run(passes);
      read_register(REG_RUN_STATUS, value);
      check("link_held after that run", value[2], 1);
    endtask

    function new(virtual bpc_tb_if bus);
      this.bus = bus;
      model = new();
      link_model = new();
      ring_model = new();
      test_name = "";
      checks = 0;
      errors = 0;
      last_reply = '0;
      ready_mode = READY_LOW;
      ready_percent = 50;
      ready_hold = 0;
      ready_wait = 0;
      ready_stretch = 200;
      ready_grant = 0;
      ready_taken = 0;
      link_check_on = 0;
      link_capture_on = 0;
      link_trace_on = 0;
      link_trace_first = 0;
      request_end_core = 0;
      start_request_core = 0;
      run_start_cycle = 0;
      start_latency = -1;
      read_latency = 0;
      ready_grant = 0;
      gap_word = -1;
      gap_cycle = -1;
      gap_length = 0;
      gap_early = 0;
      gap_begun = 0;
      link_count = 0;
      link_first_cycle = -1;
      link_last_cycle = -1;
      ring_check_on = 0;
      open_base = 0;
      open_last = 0;
    endfunction

    task automatic run(string name);
      test_name = name;
      fork
        link_block();
        link_monitor();
        ring_monitor();
        link_change_monitor();
        ring_change_monitor();
      join_none

      bring_up();
      case (test_name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "reload": test_reload();
        "reset_core": test_reset_core();
        "reset_ring": begin
          test_reset_ring();
          test_reset_cut();
        end
        "reset_transfer": begin
          test_reset_transfer();
          test_refused_write_reset();
        end
        "power": test_power();
        "collisions": test_collisions();
        "ring": begin
          test_ring();
          test_response_gap();
          test_unknown_index();
          test_cut_request();
        end
        "run_control": test_run_control();
        "link_held": test_link_held();
        "response_gap": test_response_gap();
        "unknown_index": test_unknown_index();
        "cut_request": test_cut_request();
        "refused_write_reset": test_refused_write_reset();
        "reset_cut": begin
          plan_program(0, 16, PLAN_MIXED, 24, SHARE_UPPER);
          load_plan(0, 16);
          power_up();
          test_reset_cut();
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      ring_idle(4);
      expect_ring_quiet("at the end");
      check("words still expected at the end", link_expected.size(), 0);
      $display("%s: %0d checks, %0d failed", test_name, checks, errors);
      if (errors == 0 && checks > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d of %0d checks failed", test_name, errors, checks);
    endtask

  endclass

endpackage
