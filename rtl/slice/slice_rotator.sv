// ============================================================================
// slice_rotator.sv
// Complex rotation by the phasor
// ============================================================================

module slice_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               interp_valid,
  input  logic signed [13:0] interp_i,
  input  logic signed [13:0] interp_q,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic               rotated_valid,
  output logic signed [15:0] rotated_i,
  output logic signed [15:0] rotated_q
);

  logic               valid_p5;
  logic signed [24:0] i_cos;
  logic signed [24:0] q_sin;
  logic signed [24:0] i_sin;
  logic signed [24:0] q_cos;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_p5      <= 1'b0;
      rotated_valid <= 1'b0;
    end else begin
      valid_p5      <= interp_valid;
      rotated_valid <= valid_p5;
    end
  end

  // Products
  // |v| <= 8192 and |T| <= 2047 keep every product inside 25 bits.
  always_ff @(posedge clk) begin
    i_cos <= 25'(interp_i) * 25'(cosine);
    q_sin <= 25'(interp_q) * 25'(sine);
    i_sin <= 25'(interp_i) * 25'(sine);
    q_cos <= 25'(interp_q) * 25'(cosine);
  end

  // Sums and rounding
  always_ff @(posedge clk) begin
    rotated_i <= 16'((27'(i_cos) - 27'(q_sin) + 27'sd1024) >>> 11);
    rotated_q <= 16'((27'(i_sin) + 27'(q_cos) + 27'sd1024) >>> 11);
  end

endmodule
