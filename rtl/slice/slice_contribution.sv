// ============================================================================
// slice_contribution.sv
// Gain rounding and contribution output register
// ============================================================================

module slice_contribution (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               product_valid,
  input  logic signed [25:0] product_i,
  input  logic signed [25:0] product_q,
  output logic               contrib_valid,
  output logic [31:0]        contrib_data
);

  // Output register
  // The data loads with every valid product, which on the sustained
  // workload is nearly every cycle, so it keeps the core clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contrib_valid <= 1'b0;
      contrib_data  <= 32'd0;
    end else begin
      contrib_valid <= product_valid;
      if (product_valid) begin
        contrib_data[31:16] <= 16'((product_i + 26'sd256) >>> 9);
        contrib_data[15:0]  <= 16'((product_q + 26'sd256) >>> 9);
      end
    end
  end

endmodule
