// ============================================================================
// frame_tracker.sv
// Frame sync and frame end acceptance
// ============================================================================

module frame_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,
  input  logic [2:0] tag,
  output logic       taken,
  output logic       frame_end,
  output logic       frame_drop
);

  logic       synced;
  logic [3:0] since_end;
  logic       last_tag;

  // Sync on first tag 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (valid && tag == 3'd0) begin
      synced <= 1'b1;
    end
  end

  assign taken    = valid & (synced | (tag == 3'd0));
  assign last_tag = taken & (tag == 3'd7);

  // The counter saturates at 8 and starts there, so the first frame end
  // after reset is always accepted.
  assign frame_end  = last_tag & since_end[3];
  assign frame_drop = last_tag & ~since_end[3];

  // Cycles since last accepted frame end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_end <= 4'd8;
    end else if (frame_end) begin
      since_end <= 4'd1;
    end else if (!since_end[3]) begin
      since_end <= since_end + 4'd1;
    end
  end

endmodule
