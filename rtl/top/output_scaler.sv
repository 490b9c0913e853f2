// ============================================================================
// output_scaler.sv
// Shared scaler lane and output alignment
// ============================================================================

module output_scaler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         result_load,
  input  logic [1:0]   out_shift,
  input  logic [151:0] results,
  output logic [127:0] out_data,
  output logic [3:0]   out_valid,
  output logic         out_clipped,
  output logic [3:0]   out_port_clipped
);

  logic [5:0]         schedule;
  logic [1:0]         shift;
  logic [37:0]        selected;
  logic [18:0]        half;
  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;
  logic               scale_load;
  logic               scaled_clk;
  logic [18:0]        scaled_i;
  logic [18:0]        scaled_q;
  logic [31:0]        saturated;
  logic [127:0]       lane_result;
  logic               out_clk;

  // Lane schedule. Port p enters stage 1 on bit p and stage 2 on bit p + 1,
  // and bit 5 presents all four ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule <= 6'h00;
    end else begin
      schedule <= {schedule[4:0], result_load};
    end
  end

  // One shift for all four ports of a frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= 2'd0;
    end else if (result_load) begin
      shift <= out_shift;
    end
  end

  // Stage 1, round and shift
  always_comb begin
    selected = results[37:0];
    if (schedule[1]) begin
      selected = results[75:38];
    end
    if (schedule[2]) begin
      selected = results[113:76];
    end
    if (schedule[3]) begin
      selected = results[151:114];
    end
  end

  // Eight 16-bit contributions plus the rounding half still fit in 19 bits.
  assign half      = (shift == 2'd0) ? 19'd0 : 19'(1) << (shift - 2'd1);
  assign rounded_i = selected[37:19] + half;
  assign rounded_q = selected[18:0] + half;

  // Stage 1 loads only while a port is in it, so its gate opens in those
  // cycles alone.
  assign scale_load = |schedule[3:0];

  clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (scale_load),
    .test_enable (scan_enable),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_i <= rounded_i >>> shift;
    scaled_q <= rounded_q >>> shift;
  end

  // Stage 2, saturate to 16 bits
  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end
    return value[18] ? 16'h8000 : 16'h7FFF;
  endfunction

  assign saturated = {saturate(scaled_i), saturate(scaled_q)};

  // Clip event, in the cycle in which a lane result loads
  function automatic logic outside(input logic [18:0] value);
    return !(value[18:15] == 4'b0000 || value[18:15] == 4'b1111);
  endfunction

  assign out_clipped = (|schedule[4:1]) && (outside(scaled_i) || outside(scaled_q));

  // Clip event of each port, in the cycle in which that port's lane result
  // loads
  for (genvar p = 0; p < 4; p++) begin : port_clip
    assign out_port_clipped[p] = schedule[p+1] && (outside(scaled_i) || outside(scaled_q));
  end

  // Each port's lane result loads only when that port is in stage 2, so
  // each one is clocked through a gate that opens in that cycle alone.
  for (genvar p = 0; p < 4; p++) begin : lane_set
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (schedule[p+1]),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      lane_result[32*p +: 32] <= saturated;
    end
  end

  // Output alignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 4'h0;
    end else begin
      out_valid <= {4{schedule[5]}};
    end
  end

  // The output data loads only in reset and when all four ports are
  // presented, so its gate opens in those cycles alone.
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (schedule[5] | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= 128'h0;
    end else begin
      out_data <= lane_result;
    end
  end

endmodule
