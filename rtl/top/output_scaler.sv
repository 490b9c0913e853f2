// ============================================================================
// output_scaler.sv
// Shared scaler lane and output alignment
// ============================================================================

module output_scaler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         result_load,
  input  logic [1:0]   out_shift,
  input  logic [151:0] results,
  output logic [127:0] out_data,
  output logic [3:0]   out_valid
);

  logic [5:0]         schedule;
  logic [1:0]         shift;
  logic [37:0]        selected;
  logic [18:0]        half;
  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;
  logic [18:0]        scaled_i;
  logic [18:0]        scaled_q;
  logic [31:0]        saturated;
  logic [127:0]       lane_result;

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

  always_ff @(posedge clk) begin
    if (|schedule[3:0]) begin
      scaled_i <= rounded_i >>> shift;
      scaled_q <= rounded_q >>> shift;
    end
  end

  // Stage 2, saturate to 16 bits
  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end
    return value[18] ? 16'h8000 : 16'h7FFF;
  endfunction

  assign saturated = {saturate(scaled_i), saturate(scaled_q)};

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (schedule[p+1]) begin
        lane_result[32*p +: 32] <= saturated;
      end
    end
  end

  // Output alignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data  <= 128'h0;
      out_valid <= 4'h0;
    end else begin
      out_valid <= {4{schedule[5]}};
      if (schedule[5]) begin
        out_data <= lane_result;
      end
    end
  end

endmodule
