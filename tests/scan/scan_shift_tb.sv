// ============================================================================
// scan_shift_tb.sv
// Flush of every scan chain of a stitched level
// ============================================================================

module scan_shift_tb;

  localparam int  CHAINS      = 4;
  localparam time HALF_PERIOD = 20ns;
  localparam int  PATTERN     = 512;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic [1:0]   slice_id;
  logic [23:0]  in_data;
  logic [2:0]   in_tag;
  logic         in_valid;
  logic         param_valid;
  logic [4:0]   param_pair;
  logic [63:0]  param_data;
  logic         param_commit;
  logic         contrib_valid;
  logic [31:0]  contrib_data;
  logic [127:0] out_data;
  logic [3:0]   out_valid;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_enable;
  logic         scan_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  int           length [CHAINS];
  int           cycles [CHAINS];
  int           errors [CHAINS];
  bit           sent   [CHAINS][$];
  bit           done   [CHAINS];
  logic [30:0]  lfsr   [CHAINS];

  `SCAN_DUT u_dut (.*);

  // Shift setup
  // Both resets stay asserted, so the flush also shows that scan_mode keeps
  // them away from the chains.
  initial begin
    clk           = 1'b0;
    ring_clk      = 1'b0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    slice_id      = 2'd0;
    in_data       = '0;
    in_tag        = '0;
    in_valid      = 1'b0;
    param_valid   = 1'b0;
    param_pair    = '0;
    param_data    = '0;
    param_commit  = 1'b0;
    ring_in_data  = '0;
    ring_in_frame = 1'b0;
    scan_enable   = 1'b1;
    scan_mode     = 1'b1;
    scan_in       = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 * (chain + 1);
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      end
    end
  end

  // Clocks at the shift period
  // ring_clk trails clk by a quarter period so that the two domains never
  // share an edge.
  initial begin
    forever #HALF_PERIOD clk = !clk;
  end

  initial begin
    #(HALF_PERIOD / 2);
    forever #HALF_PERIOD ring_clk = !ring_clk;
  end

  // Shift and compare
  // On each falling edge the bit that entered length rising edges ago must
  // be at scan_out, and the next bit of the chain's PRBS31 goes to scan_in.
  task automatic shift(input int chain);
    bit expected;
    if (cycles[chain] >= length[chain]) begin
      expected = sent[chain][cycles[chain] - length[chain]];
      if (scan_out[chain] !== expected) begin
        if (errors[chain] < 5) begin
          $display("chain %0d cycle %0d: scan_out %b, sent %b", chain, cycles[chain], scan_out[chain], expected);
        end
        errors[chain]++;
      end
    end
    if (cycles[chain] == length[chain] + PATTERN) begin
      done[chain] = 1'b1;
    end
    lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
    sent[chain].push_back(lfsr[chain][0]);
    scan_in[chain] = lfsr[chain][0];
    cycles[chain]++;
  endtask

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS - 1; chain++) begin
      shift(chain);
    end
  end

  always @(negedge ring_clk) begin
    shift(CHAINS - 1);
  end

  // Verdict
  initial begin
    int failed;
    wait (done[0] && done[1] && done[2] && done[3]);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong", chain, length[chain], cycles[chain] - length[chain], errors[chain]);
      if (errors[chain] > 0) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $fatal(1, "SCAN FAIL: %0d chains", failed);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
