// ============================================================================
// port_accumulator.sv
// Port sum with restart and result register
// ============================================================================

module port_accumulator (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        accumulate,
  input  logic        first,
  input  logic        last,
  input  logic [31:0] contribution,
  output logic [18:0] result_i,
  output logic [18:0] result_q
);

  logic [18:0] sum_i;
  logic [18:0] sum_q;
  logic [18:0] total_i;
  logic [18:0] total_q;
  logic        result_load;
  logic        result_clk;

  // Add and restart
  assign total_i = (first ? 19'sd0 : sum_i) + {{3{contribution[31]}}, contribution[31:16]};
  assign total_q = (first ? 19'sd0 : sum_q) + {{3{contribution[15]}}, contribution[15:0]};

  // The sum loads in every slot of a window, which on the sustained workload
  // is nearly every cycle, so it keeps the core clock with an enable.
  always_ff @(posedge clk) begin
    if (accumulate) begin
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  // The slot 7 add also loads the result, because the sum restarts next
  // cycle. The result loads in that slot alone, so its gate opens in that
  // cycle alone.
  assign result_load = accumulate && last;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_i <= total_i;
    result_q <= total_q;
  end

endmodule
