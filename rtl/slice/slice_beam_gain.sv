// ============================================================================
// slice_beam_gain.sv
// Beam gain multiply with gain pipeline
// ============================================================================

module slice_beam_gain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [9:0]         slot_gain,
  input  logic               rotated_valid,
  input  logic signed [15:0] rotated_i,
  input  logic signed [15:0] rotated_q,
  output logic               product_valid,
  output logic signed [25:0] product_i,
  output logic signed [25:0] product_q
);

  logic [6:0][9:0]    gain;
  logic signed [10:0] gain_p6;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= rotated_valid;
    end
  end

  // Gain pipeline
  // The gain is read with the rest of the pair in the address slot and
  // follows the sample for seven stages.
  always_ff @(posedge clk) begin
    gain <= {gain[5:0], slot_gain};
  end

  // Products
  assign gain_p6 = signed'({1'b0, gain[6]});

  always_ff @(posedge clk) begin
    product_i <= 26'(rotated_i) * 26'(gain_p6);
    product_q <= 26'(rotated_q) * 26'(gain_p6);
  end

endmodule
