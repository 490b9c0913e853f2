// ============================================================================
// hub_input.sv
// Hub input register, broadcast and frame tracking
// ============================================================================

module hub_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] in_data,
  input  logic [2:0]  in_tag,
  input  logic        in_valid,
  output logic [23:0] sample_data,
  output logic [2:0]  sample_tag,
  output logic        sample_valid,
  output logic        frame_end,
  output logic        frame_drop
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= in_data;
    sample_tag  <= in_tag;
  end

  frame_tracker u_frame_tracker (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (sample_valid),
    .tag        (sample_tag),
    .taken      (),
    .frame_end  (frame_end),
    .frame_drop (frame_drop)
  );

endmodule
