// ============================================================================
// slice_input_capture.sv
// Broadcast capture, newest samples and frame snapshot
// ============================================================================

module slice_input_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [1:0]  slice_id,
  input  logic [23:0] in_data,
  input  logic [2:0]  in_tag,
  input  logic        in_valid,
  output logic        window_start,
  output logic [23:0] frame_a,
  output logic [23:0] frame_b,
  output logic [17:0] upcoming_index,
  output logic        upcoming_full,
  output logic [17:0] window_index,
  output logic        window_full,
  output logic        window_seen,
  output logic        frame_dropped,
  output logic        sample_missing
);

  logic [23:0] data_q;
  logic [2:0]  tag_q;
  logic        valid_q;
  logic        taken;
  logic        hit_a;
  logic        hit_b;
  logic        latest_a_clk;
  logic        latest_b_clk;
  logic [23:0] latest_a;
  logic [23:0] latest_b;
  logic        have_a;
  logic        have_b;
  logic [23:0] snapshot_a;
  logic [23:0] snapshot_b;
  logic        frame_clk;
  logic        index_clk;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= in_data;
    tag_q  <= in_tag;
  end

  // Frame rule
  frame_tracker u_frame_tracker (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (valid_q),
    .tag        (tag_q),
    .taken      (taken),
    .frame_end  (window_start),
    .frame_drop (frame_dropped)
  );

  assign hit_a = taken & (tag_q == {slice_id, 1'b0});
  assign hit_b = taken & (tag_q == {slice_id, 1'b1});

  // Newest sample per stream
  // Each stream's sample loads only when a sample of that stream is taken,
  // so each one is clocked through a gate that opens in those cycles alone.
  clock_gate u_latest_a_gate (
    .clk         (clk),
    .enable      (hit_a),
    .test_enable (scan_enable),
    .gated_clk   (latest_a_clk)
  );

  always_ff @(posedge latest_a_clk) begin
    latest_a <= data_q;
  end

  clock_gate u_latest_b_gate (
    .clk         (clk),
    .enable      (hit_b),
    .test_enable (scan_enable),
    .gated_clk   (latest_b_clk)
  );

  always_ff @(posedge latest_b_clk) begin
    latest_b <= data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_a <= 1'b0;
      have_b <= 1'b0;
    end else if (window_start) begin
      have_a <= 1'b0;
      have_b <= 1'b0;
    end else begin
      have_a <= have_a | hit_a;
      have_b <= have_b | hit_b;
    end
  end

  // Frame snapshot
  // Tag 7 itself sits in the port register during the window start cycle,
  // so the snapshot takes it from there.
  always_comb begin
    if (hit_a) begin
      snapshot_a = data_q;
    end else if (have_a) begin
      snapshot_a = latest_a;
    end else begin
      snapshot_a = 24'd0;
    end
  end

  always_comb begin
    if (hit_b) begin
      snapshot_b = data_q;
    end else if (have_b) begin
      snapshot_b = latest_b;
    end else begin
      snapshot_b = 24'd0;
    end
  end

  // The snapshot loads only at the window start, so its gate opens in that
  // cycle alone.
  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (window_start),
    .test_enable (scan_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_a <= snapshot_a;
    frame_b <= snapshot_b;
  end

  assign sample_missing = window_start & ~((hit_a | have_a) & (hit_b | have_b));

  // Window index and fill
  // These registers load only in reset and at the window start, so their
  // gate opens in those cycles alone.
  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (window_start | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_n) begin
      upcoming_index <= 18'd0;
      upcoming_full  <= 1'b0;
      window_index   <= 18'd0;
      window_full    <= 1'b0;
      window_seen    <= 1'b0;
    end else begin
      upcoming_index <= upcoming_index + 18'd1;
      upcoming_full  <= upcoming_full | (&upcoming_index[9:0]);
      window_index   <= upcoming_index;
      window_full    <= upcoming_full;
      window_seen    <= 1'b1;
    end
  end

endmodule
