// ============================================================================
// slice_interpolator.sv
// Sample select, marker check and linear interpolation
// ============================================================================

module slice_interpolator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         slot_fraction,
  input  logic               fetch_valid,
  input  logic               fetch_stream,
  input  logic               fetch_from_frame,
  input  logic               fetch_a_ok,
  input  logic               fetch_b_ok,
  input  logic               fetch_odd,
  input  logic [7:0]         fetch_lap,
  input  logic               fetch_a_back,
  input  logic               fetch_b_back,
  input  logic [23:0]        frame_a,
  input  logic [23:0]        frame_b,
  input  logic [3:0][31:0]   bank_data,
  output logic               interp_valid,
  output logic signed [13:0] interp_i,
  output logic signed [13:0] interp_q,
  output logic               marker_error
);

  logic               valid_p1;
  logic               valid_p2;
  logic               valid_p3;
  logic               stream_p1;
  logic               stream_p2;
  logic               from_frame_p1;
  logic               from_frame_p2;
  logic               a_ok_p1;
  logic               a_ok_p2;
  logic               b_ok_p1;
  logic               b_ok_p2;
  logic               odd_p1;
  logic               odd_p2;
  logic [7:0]         marker_a_p1;
  logic [7:0]         marker_a_p2;
  logic [7:0]         marker_b_p1;
  logic [7:0]         marker_b_p2;
  logic [7:0]         fraction_p0;
  logic [7:0]         fraction_p1;
  logic [7:0]         fraction_p2;
  logic [7:0]         fraction_p3;
  logic [23:0]        frame_sample_p1;
  logic [23:0]        frame_sample_p2;
  logic [31:0]        word_even;
  logic [31:0]        word_odd;
  logic [31:0]        word_a;
  logic [31:0]        word_b;
  logic               mismatch_a;
  logic               mismatch_b;
  logic [23:0]        sample_a;
  logic [23:0]        sample_b;
  logic [23:0]        sample_a_p3;
  logic [23:0]        sample_b_p3;
  logic signed [11:0] a_i;
  logic signed [11:0] a_q;
  logic signed [11:0] b_i;
  logic signed [11:0] b_q;
  logic signed [8:0]  fraction;
  logic signed [12:0] difference_i;
  logic signed [12:0] difference_q;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_p1     <= 1'b0;
      valid_p2     <= 1'b0;
      valid_p3     <= 1'b0;
      interp_valid <= 1'b0;
    end else begin
      valid_p1     <= fetch_valid;
      valid_p2     <= valid_p1;
      valid_p3     <= valid_p2;
      interp_valid <= valid_p3;
    end
  end

  // Fetch control pipeline
  // The frame sample is taken one edge after the address, because slot 0
  // is addressed at the same edge that loads the frame register and slot 7
  // must still see it before the next window start.
  always_ff @(posedge clk) begin
    stream_p1       <= fetch_stream;
    stream_p2       <= stream_p1;
    from_frame_p1   <= fetch_from_frame;
    from_frame_p2   <= from_frame_p1;
    a_ok_p1         <= fetch_a_ok;
    a_ok_p2         <= a_ok_p1;
    b_ok_p1         <= fetch_b_ok;
    b_ok_p2         <= b_ok_p1;
    odd_p1          <= fetch_odd;
    odd_p2          <= odd_p1;
    fraction_p0     <= slot_fraction;
    fraction_p1     <= fraction_p0;
    fraction_p2     <= fraction_p1;
    fraction_p3     <= fraction_p2;
    frame_sample_p1 <= fetch_stream ? frame_b : frame_a;
    frame_sample_p2 <= frame_sample_p1;
  end

  // Expected markers
  always_ff @(posedge clk) begin
    marker_a_p1 <= fetch_lap - {7'd0, fetch_a_back};
    marker_a_p2 <= marker_a_p1;
    marker_b_p1 <= fetch_lap - {7'd0, fetch_b_back};
    marker_b_p2 <= marker_b_p1;
  end

  // Bank select
  assign word_even = stream_p2 ? bank_data[2] : bank_data[0];
  assign word_odd  = stream_p2 ? bank_data[3] : bank_data[1];
  assign word_a    = odd_p2 ? word_odd : word_even;
  assign word_b    = odd_p2 ? word_even : word_odd;

  // Marker and fill check
  assign mismatch_a   = a_ok_p2 & (word_a[31:24] != marker_a_p2);
  assign mismatch_b   = b_ok_p2 & (word_b[31:24] != marker_b_p2);
  assign marker_error = valid_p2 & (mismatch_a | mismatch_b);

  assign sample_a = from_frame_p2           ? frame_sample_p2 :
                    a_ok_p2 && !mismatch_a  ? word_a[23:0]    :
                                              24'd0;
  assign sample_b = b_ok_p2 && !mismatch_b  ? word_b[23:0]    :
                                              24'd0;

  always_ff @(posedge clk) begin
    sample_a_p3 <= sample_a;
    sample_b_p3 <= sample_b;
  end

  // Interpolation
  // a * (256 - f) + b * f is formed as a * 256 + (b - a) * f, which needs one
  // multiplier per component.
  assign a_i          = signed'(sample_a_p3[23:12]);
  assign a_q          = signed'(sample_a_p3[11:0]);
  assign b_i          = signed'(sample_b_p3[23:12]);
  assign b_q          = signed'(sample_b_p3[11:0]);
  assign fraction     = signed'({1'b0, fraction_p3});
  assign difference_i = 13'(b_i) - 13'(a_i);
  assign difference_q = 13'(b_q) - 13'(a_q);

  always_ff @(posedge clk) begin
    interp_i <= 14'(((22'(a_i) <<< 8) + 22'(difference_i) * 22'(fraction) + 22'sd32) >>> 6);
    interp_q <= 14'(((22'(a_q) <<< 8) + 22'(difference_q) * 22'(fraction) + 22'sd32) >>> 6);
  end

endmodule
