// Scan shift simulation of the tile or cluster chains

`timescale 1ps / 1ps

module scan_shift_tb;

`ifdef SCAN_CLUSTER
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 2;
`endif
  localparam int LIMIT = 4096;
  localparam int PERIOD = 10000;

  logic         clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int expected_length [CHAINS];
  int length [CHAINS];
  bit flush_value [CHAINS];
  int errors = 0;

`ifdef SCAN_CLUSTER
  // Cluster in scan mode, so that the scan clock reaches every flop and the clamps are open
  wire  [63:0]  link_out_data;
  wire          link_out_valid;
  wire  [31:0]  ring_out_data;
  wire          ring_out_valid;

  bpc_cluster dut (
    .clk_core      (1'b0),
    .clk_ring      (1'b0),
    .clk_scan      (clk),
    .rst_core_n    (1'b1),
    .rst_ring_n    (1'b1),
    .link_out_data (link_out_data),
    .link_out_valid(link_out_valid),
    .link_out_ready(1'b0),
    .ring_in_data  ('0),
    .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  wire  [7:0]   ex_out;

  bpc_tile dut (
    .clk        (clk),
    .rst        (1'b0),
    .step_en    (1'b0),
    .instr_valid(1'b0),
    .instr      ('0),
    .ex_in      ('0),
    .ex_out     (ex_out),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  function automatic bit all_measured();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Shift one bit into every chain and return the chain outputs after the edge
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] outputs);
    scan_in = bits;
    @(posedge clk);
    #(PERIOD / 4);
    outputs = scan_out;
  endtask

  initial begin
    logic [CHAINS-1:0] outputs;
    logic [CHAINS-1:0] pattern [];
    int seed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "scan: no +length%0d given", chain);
      end
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    #(PERIOD / 4);

    // Flush zeros through every flop and read each chain's resting value
    $display("scan: flushing %0d cycles", LIMIT);
    for (int cycle = 0; cycle < LIMIT; cycle++) shift('0, outputs);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(outputs[chain])) begin
        $error("scan: chain %0d output unknown after the flush", chain);
        errors++;
      end
      flush_value[chain] = outputs[chain];
      $display("scan: chain %0d rests at %0b, so it %s", chain, outputs[chain],
               outputs[chain] ? "inverts" : "keeps the polarity");
    end

    // Measure each chain's length with a single one
    shift('1, outputs);
    length = '{default: 0};
    for (int cycle = 1; cycle <= LIMIT; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && outputs[chain] !== flush_value[chain]) length[chain] = cycle;
      end
      if (all_measured()) break;
      shift('0, outputs);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d is %0d flops long, layout says %0d", chain, length[chain], expected_length[chain]);
      if (length[chain] != expected_length[chain]) begin
        $error("scan: chain %0d length %0d, expected %0d", chain, length[chain], expected_length[chain]);
        errors++;
      end
    end
    for (int cycle = 0; cycle < LIMIT; cycle++) shift('0, outputs);

    // Shift a random pattern through and compare it as it leaves
    pattern = new[3 * LIMIT / 2];
    void'($urandom(seed));
    foreach (pattern[i]) pattern[i] = CHAINS'($urandom);
    $display("scan: shifting %0d random bits", pattern.size());
    foreach (pattern[i]) begin
      shift(pattern[i], outputs);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int back = i - length[chain] + 1;
        if (back >= 0 && outputs[chain] !== (pattern[back][chain] ^ flush_value[chain])) begin
          if (errors < 10) $error("scan: chain %0d bit %0d came out %b", chain, back, outputs[chain]);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("scan: PASS, %0d chains shift %0d bits each", CHAINS, pattern.size());
    end else begin
      $error("scan: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
