// ============================================================================
// slice_nco.sv
// Pair phase accumulators and phasor lookup
// ============================================================================

module slice_nco #(
  parameter int PHASOR_ENTRIES = 256
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic [2:0]         slot_pair,
  input  logic [7:0]         slot_select,
  input  logic [15:0]        slot_phase_inc,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  localparam int IndexBits = $clog2(PHASOR_ENTRIES);
  localparam int AngleBits = IndexBits + 2;

  logic [7:0][15:0]     phase;
  logic [15:0]          slot_phase;
  logic [7:0]           step_select;
  logic [15:0]          phase_p0;
  logic [15:0]          inc_p0;
  logic [15:0]          stepped_phase;
  logic [AngleBits-1:0] angle_p0;
  logic [AngleBits-1:0] angle_p1;
  logic [AngleBits-1:0] angle_p2;
  logic [IndexBits-1:0] index;
  logic [10:0]          rising;
  logic [10:0]          falling;
  logic [1:0]           quadrant_p3;
  logic [10:0]          rising_p3;
  logic [10:0]          falling_p3;
  logic signed [11:0]   plus_rising;
  logic signed [11:0]   plus_falling;

  // Phase per pair
  // The phase is read in the address slot and steps one edge later by the
  // increment of the same window, which gives the value due at the next
  // window start.
  assign slot_phase = phase[slot_pair];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_select <= 8'd0;
    end else begin
      step_select <= slot_select;
    end
  end

  always_ff @(posedge clk) begin
    phase_p0 <= slot_phase;
    inc_p0   <= slot_phase_inc;
  end

  assign stepped_phase = phase_p0 + inc_p0;

  for (genvar p = 0; p < 8; p++) begin : phase_set
    logic        gated_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (step_select[p] | ~rst_n),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else begin
        value <= stepped_phase;
      end
    end

    assign phase[p] = value;
  end

  // Angle pipeline
  assign angle_p0 = phase_p0[15:16-AngleBits];

  always_ff @(posedge clk) begin
    angle_p1 <= angle_p0;
    angle_p2 <= angle_p1;
  end

  // Quarter-wave lookup
  assign index = angle_p2[IndexBits-1:0];

  phasor_table #(
    .PHASOR_ENTRIES (PHASOR_ENTRIES)
  ) u_rising_table (
    .index (index),
    .value (rising)
  );

  // T[N-1-i] sits at the inverted index
  phasor_table #(
    .PHASOR_ENTRIES (PHASOR_ENTRIES)
  ) u_falling_table (
    .index (~index),
    .value (falling)
  );

  always_ff @(posedge clk) begin
    quadrant_p3 <= angle_p2[AngleBits-1:AngleBits-2];
    rising_p3   <= rising;
    falling_p3  <= falling;
  end

  // Quadrant signs
  assign plus_rising  = signed'({1'b0, rising_p3});
  assign plus_falling = signed'({1'b0, falling_p3});

  always_ff @(posedge clk) begin
    case (quadrant_p3)
      2'd0: begin
        cosine <= plus_falling;
        sine   <= plus_rising;
      end
      2'd1: begin
        cosine <= -plus_rising;
        sine   <= plus_falling;
      end
      2'd2: begin
        cosine <= -plus_falling;
        sine   <= -plus_rising;
      end
      default: begin
        cosine <= plus_rising;
        sine   <= -plus_falling;
      end
    endcase
  end

endmodule
