// ============================================================================
// status_crossing_miter.sv
// Status crossing against a changed copy, equal outputs
// ============================================================================

module status_crossing_miter (
  input logic       clk,
  input logic       ring_clk,
  input logic       rst_n,
  input logic       ring_rst_n,
  input logic [3:0] status
);

  logic       core_ready;
  logic [3:0] mirror_a;
  logic [3:0] mirror_b;
  logic       valid_a;
  logic       valid_b;

  // Core reset as the ring side sees it, as in the slice's ring node and the top's ring controller
  cdc_sync u_core_ready (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (rst_n),
    .q     (core_ready)
  );

  status_crossing #(
    .WIDTH (4)
  ) u_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (1'b0),
    .status      (status),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .core_ready  (core_ready),
    .mirror      (mirror_a),
    .valid       (valid_a)
  );

  status_crossing_changed #(
    .WIDTH (4)
  ) u_changed (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (1'b0),
    .status      (status),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .core_ready  (core_ready),
    .mirror      (mirror_b),
    .valid       (valid_b)
  );

  // Clock edges
  logic       clk_last    = 1'b0;
  logic       ring_last   = 1'b0;
  logic [3:0] clk_rises   = 4'd0;
  logic       clk_rise;
  logic       ring_rise;

  assign clk_rise  = clk && !clk_last;
  assign ring_rise = ring_clk && !ring_last;

  always_ff @($global_clock) begin
    clk_last  <= clk;
    ring_last <= ring_clk;
    if (ring_rise)
      clk_rises <= 4'd0;
    else if (clk_rise && clk_rises != 4'd15)
      clk_rises <= clk_rises + 4'd1;
  end

  // The ring period spans at least RING_RATIO clk rises (5 or 6 at 50 ns and 8.68 ns), in any
  // phase
`ifndef RING_RATIO
  `define RING_RATIO 4
`endif

  always_comb
    if (ring_rise)
      assume (clk_rises >= `RING_RATIO);

  // Each reset is held low over at least RESET_RISES ring_clk rises (8 in 400 ns, the minimum of
  // plan section 5.1), and both start low
`ifndef RESET_RISES
  `define RESET_RISES 7
`endif

  logic       core_last = 1'b0;
  logic       ring_reset_last = 1'b0;
  logic [3:0] core_low = 4'd0;
  logic [3:0] ring_low = 4'd0;

  always_ff @($global_clock) begin
    core_last       <= rst_n;
    ring_reset_last <= ring_rst_n;
    if (rst_n)
      core_low <= 4'd0;
    else if (ring_rise && core_low != 4'd15)
      core_low <= core_low + 4'd1;
    if (ring_rst_n)
      ring_low <= 4'd0;
    else if (ring_rise && ring_low != 4'd15)
      ring_low <= ring_low + 4'd1;
  end

  always_comb begin
    if (rst_n && !core_last)
      assume (core_low >= `RESET_RISES);
    if (ring_rst_n && !ring_reset_last)
      assume (ring_low >= `RESET_RISES);
  end

  // A ring read of a core register is accepted with the core ready and the mirror valid, and
  // only then returns the mirror
  always_comb begin
    assert (valid_a == valid_b);
    if (core_ready && valid_a)
      assert (mirror_a == mirror_b);
  end

endmodule
