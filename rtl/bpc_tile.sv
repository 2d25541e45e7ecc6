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

  logic                                           instr_clk;
  logic [TILE_INSTR_BITS-1:0]                     instr_q;
  logic [SLOTS-1:0][OPERANDS-1:0][BANK_BITS-1:0]  op_bank;
  logic [SLOTS-1:0][OPERANDS-1:0][ENTRY_BITS-1:0] op_entry;
  logic [SLOTS-1:0][TABLE_BITS-1:0]               truth_table;
  logic [SLOTS-1:0]                               result_we;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]               result_entry;
  logic [SLOTS-1:0]                               import_we;
  logic [SLOTS-1:0][SOURCE_BITS-1:0]              import_src;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]               import_entry;

  logic [SLOTS-1:0][OPERANDS-1:0][ENTRY_BITS-1:0] read_address;
  logic [SLOTS-1:0][OPERANDS-1:0]                 read_data;

  logic                                           stage2_clk;
  logic [SLOTS-1:0][OPERANDS-1:0]                 operand_q;
  logic [SLOTS-1:0][OPERANDS-1:0][BANK_BITS-1:0]  op_bank_q;
  logic [SLOTS-1:0][TABLE_BITS-1:0]               truth_table_q;
  logic [SLOTS-1:0]                               result_we_q;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]               result_entry_q;
  logic [SLOTS-1:0]                               import_we_q;
  logic [SLOTS-1:0][SOURCE_BITS-1:0]              import_src_q;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]               import_entry_q;

  logic [SLOTS-1:0]                               result;
  logic [SLOTS-1:0]                               import_bit;
  logic                                           ex_out_clk;
  logic [SLOTS-1:0]                               ex_out_q;

  // S1 instruction register
  bpc_clock_gate u_instr_gate (
    .clk        (clk),
    .enable     (step_en | rst),
    .test_enable(scan_en),
    .gated_clk  (instr_clk)
  );

  always_ff @(posedge instr_clk) begin
    if (rst) begin
      instr_q <= '0;
    end else begin
      instr_q <= instr_valid ? instr : '0;
    end
  end

  // Split the slot fields
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_fields
    localparam int BASE = slot * SLOT_BITS;

    for (genvar k = 0; k < OPERANDS; k++) begin : g_operand
      assign op_bank[slot][k] = instr_q[BASE + OP_BANK_LSB + k * BANK_BITS +: BANK_BITS];
      assign op_entry[slot][k] = instr_q[BASE + OP_ENTRY_LSB + k * ENTRY_BITS +: ENTRY_BITS];
    end

    assign truth_table[slot] = instr_q[BASE + TRUTH_TABLE_LSB +: TABLE_BITS];
    assign result_we[slot] = instr_q[BASE + RESULT_WE_BIT];
    assign result_entry[slot] = instr_q[BASE + RESULT_ENTRY_LSB +: ENTRY_BITS];
    assign import_we[slot] = instr_q[BASE + IMPORT_WE_BIT];
    assign import_src[slot] = instr_q[BASE + IMPORT_SRC_LSB +: SOURCE_BITS];
    assign import_entry[slot] = instr_q[BASE + IMPORT_ENTRY_LSB +: ENTRY_BITS];
  end

  // S2 operand reads
  bpc_operand_xbar u_operand_xbar (
    .op_bank     (op_bank),
    .op_entry    (op_entry),
    .read_address(read_address)
  );

  for (genvar bank = 0; bank < SLOTS; bank++) begin : g_bank
    bpc_bank u_bank (
      .clk         (clk),
      .rst         (rst),
      .step_en     (step_en),
      .scan_en     (scan_en),
      .read_address(read_address[bank]),
      .read_data   (read_data[bank]),
      .result_we   (result_we_q[bank]),
      .result_entry(result_entry_q[bank]),
      .result      (result[bank]),
      .import_we   (import_we_q[bank]),
      .import_entry(import_entry_q[bank]),
      .import_bit  (import_bit[bank])
    );
  end

  bpc_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (step_en | rst),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (rst) begin
      operand_q <= '0;
      op_bank_q <= '0;
      truth_table_q <= '0;
      result_we_q <= '0;
      result_entry_q <= '0;
      import_we_q <= '0;
      import_src_q <= '0;
      import_entry_q <= '0;
    end else begin
      operand_q <= read_data;
      op_bank_q <= op_bank;
      truth_table_q <= truth_table;
      result_we_q <= result_we;
      result_entry_q <= result_entry;
      import_we_q <= import_we;
      import_src_q <= import_src;
      import_entry_q <= import_entry;
    end
  end

  // S3 evaluation and writes
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    bpc_slot u_slot (
      .operands   (operand_q),
      .op_bank    (op_bank_q[slot]),
      .truth_table(truth_table_q[slot]),
      .result     (result[slot])
    );
  end

  bpc_import u_import (
    .clk       (clk),
    .rst       (rst),
    .step_en   (step_en),
    .scan_en   (scan_en),
    .ex_in     (ex_in),
    .import_src(import_src_q),
    .import_bit(import_bit)
  );

  bpc_clock_gate u_ex_out_gate (
    .clk        (clk),
    .enable     (step_en | rst),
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
