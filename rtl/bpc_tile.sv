// Logic-evaluation tile

module bpc_tile
  import bpc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       step_en,
  input  logic                       instr_valid,
  input  logic [TILE_INSTR_BITS-1:0] instr,
  input  logic [EXCHANGE_BITS-1:0]   ex_in,
  output logic [SLOTS-1:0]           ex_out,
  input  logic                       scan_en,
  // The chains are stitched into the netlist after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                 scan_out
);

  localparam int BANK_BITS = $clog2(SLOTS);
  localparam int SOURCE_BITS = $clog2(EXCHANGE_BITS);
  localparam int TABLE_BITS = 2 ** OPERANDS;

  logic                                           advance;
  logic [SLOTS-1:0][OPERANDS-1:0][BANK_BITS-1:0]  op_bank;
  logic [SLOTS-1:0][OPERANDS-1:0][ENTRY_BITS-1:0] op_entry;
  logic [SLOTS-1:0][OPERANDS-1:0][ENTRY_BITS-1:0] read_address;
  logic [SLOTS-1:0][OPERANDS-1:0]                 read_data;
  logic [SLOTS-1:0][OPERANDS-1:0]                 operands;
  logic [SLOTS-1:0][SOURCE_BITS-1:0]              import_src;
  logic [SLOTS-1:0]                               import_bit;
  logic [SLOTS-1:0]                               result;
  logic                                           ex_out_clk;
  logic [SLOTS-1:0]                               ex_out_q;

  // Open every pipeline gate on a step or a reset
  assign advance = step_en | rst;

  // Operand address crossbar
  bpc_operand_xbar u_operand_xbar (
    .op_bank     (op_bank),
    .op_entry    (op_entry),
    .read_address(read_address)
  );

  // Slot s with its own bank s, gated slot by slot to keep each clock subtree small
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                                instr_clk;
    logic [SLOT_BITS-1:0]                instr_q;
    logic                                stage2_clk;
    logic [OPERANDS-1:0]                 operand_q;
    logic [OPERANDS-1:0][BANK_BITS-1:0]  op_bank_q;
    logic [TABLE_BITS-1:0]               truth_table_q;
    logic                                result_we_q;
    logic [ENTRY_BITS-1:0]               result_entry_q;
    logic                                import_we_q;
    logic [SOURCE_BITS-1:0]              import_src_q;
    logic [ENTRY_BITS-1:0]               import_entry_q;

    // S1 instruction register
    bpc_clock_gate u_instr_gate (
      .clk        (clk),
      .enable     (advance),
      .test_enable(scan_en),
      .gated_clk  (instr_clk)
    );

    always_ff @(posedge instr_clk) begin
      if (rst) begin
        instr_q <= '0;
      end else begin
        instr_q <= instr_valid ? instr[slot * SLOT_BITS +: SLOT_BITS] : '0;
      end
    end

    for (genvar k = 0; k < OPERANDS; k++) begin : g_operand
      assign op_bank[slot][k] = instr_q[OP_BANK_LSB + k * BANK_BITS +: BANK_BITS];
      assign op_entry[slot][k] = instr_q[OP_ENTRY_LSB + k * ENTRY_BITS +: ENTRY_BITS];
    end

    // S2 operand and field registers
    bpc_clock_gate u_stage2_gate (
      .clk        (clk),
      .enable     (advance),
      .test_enable(scan_en),
      .gated_clk  (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
      if (rst) begin
        operand_q <= '0;
        op_bank_q <= '0;
        truth_table_q <= '0;
        result_we_q <= 1'b0;
        result_entry_q <= '0;
        import_we_q <= 1'b0;
        import_src_q <= '0;
        import_entry_q <= '0;
      end else begin
        operand_q <= read_data[slot];
        op_bank_q <= op_bank[slot];
        truth_table_q <= instr_q[TRUTH_TABLE_LSB +: TABLE_BITS];
        result_we_q <= instr_q[RESULT_WE_BIT];
        result_entry_q <= instr_q[RESULT_ENTRY_LSB +: ENTRY_BITS];
        import_we_q <= instr_q[IMPORT_WE_BIT];
        import_src_q <= instr_q[IMPORT_SRC_LSB +: SOURCE_BITS];
        import_entry_q <= instr_q[IMPORT_ENTRY_LSB +: ENTRY_BITS];
      end
    end

    assign operands[slot] = operand_q;
    assign import_src[slot] = import_src_q;

    // S3 lookup and bank writes
    bpc_slot u_slot (
      .operands   (operands),
      .op_bank    (op_bank_q),
      .truth_table(truth_table_q),
      .result     (result[slot])
    );

    bpc_bank u_bank (
      .clk         (clk),
      .rst         (rst),
      .step_en     (step_en),
      .scan_en     (scan_en),
      .read_address(read_address[slot]),
      .read_data   (read_data[slot]),
      .result_we   (result_we_q),
      .result_entry(result_entry_q),
      .result      (result[slot]),
      .import_we   (import_we_q),
      .import_entry(import_entry_q),
      .import_bit  (import_bit[slot])
    );
  end

  // Exchange import
  bpc_import u_import (
    .clk       (clk),
    .rst       (rst),
    .step_en   (step_en),
    .scan_en   (scan_en),
    .ex_in     (ex_in),
    .import_src(import_src),
    .import_bit(import_bit)
  );

  // S3 result register
  bpc_clock_gate u_ex_out_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (ex_out_clk)
  );

  always_ff @(posedge ex_out_clk) begin
    if (rst) begin
      ex_out_q <= '0;
    end else begin
      ex_out_q <= result;
    end
  end

  assign ex_out = ex_out_q;
  assign scan_out = '0;

endmodule
