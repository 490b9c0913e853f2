// ============================================================================
// frame_tracker_miter.sv
// Frame tracker against a changed copy, equal outputs
// ============================================================================

module frame_tracker_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       valid,
  input logic [2:0] tag
);

  logic taken_a;
  logic taken_b;
  logic end_a;
  logic end_b;
  logic drop_a;
  logic drop_b;
  logic started = 1'b0;

  frame_tracker u_release (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (valid),
    .tag        (tag),
    .taken      (taken_a),
    .frame_end  (end_a),
    .frame_drop (drop_a)
  );

  frame_tracker_changed u_changed (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (valid),
    .tag        (tag),
    .taken      (taken_b),
    .frame_end  (end_b),
    .frame_drop (drop_b)
  );

  // Reset in the first cycle, unless the run leaves it out
  always_ff @(posedge clk)
    started <= 1'b1;

`ifndef NO_RESET
  always_comb
    if (!started)
      assume (!rst_n);
`endif

  // Outputs from the first edge on, once the reset has acted
  always_comb begin
    if (started) begin
      assert (taken_a == taken_b);
      assert (end_a == end_b);
      assert (drop_a == drop_b);
    end
  end

endmodule
