// ============================================================================
// port_accumulator.sv
// Port sum with restart and result register
// ============================================================================

module port_accumulator (
  input  logic        clk,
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

  // Add and restart
  assign total_i = (first ? 19'sd0 : sum_i) + {{3{contribution[31]}}, contribution[31:16]};
  assign total_q = (first ? 19'sd0 : sum_q) + {{3{contribution[15]}}, contribution[15:0]};

  always_ff @(posedge clk) begin
    if (accumulate) begin
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  // The slot 7 add also loads the result, because the sum restarts next cycle
  always_ff @(posedge clk) begin
    if (accumulate && last) begin
      result_i <= total_i;
      result_q <= total_q;
    end
  end

endmodule
