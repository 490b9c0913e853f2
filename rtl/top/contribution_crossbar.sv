// ============================================================================
// contribution_crossbar.sv
// Contribution capture and slot routing to ports
// ============================================================================

module contribution_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   contrib_valid,
  input  logic [127:0] contrib_data,
  output logic         accumulate,
  output logic         first,
  output logic         last,
  output logic [127:0] port_contrib
);

  logic [3:0]      valid;
  logic [127:0]    data;
  logic [2:0]      slot;
  logic [2:0]      slot_next;
  logic [15:0]     route;
  logic [15:0]     route_next;

  // Capture at the hub
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'h0;
    end else begin
      valid <= contrib_valid;
    end
  end

  always_ff @(posedge clk) begin
    data <= contrib_data;
  end

  // Windows are eight contiguous slots and never overlap, so counting
  // consecutive valid captures modulo 8 gives the slot.
  assign accumulate = |valid;
  assign slot_next  = accumulate ? slot + 3'd1 : 3'd0;

  // The slot decode is registered beside the capture, so the wide routing
  // multiplexers hang on dedicated flops and not on the slot counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot  <= 3'd0;
      first <= 1'b1;
      last  <= 1'b0;
    end else begin
      slot  <= slot_next;
      first <= (slot_next == 3'd0);
      last  <= (slot_next == 3'd7);
    end
  end

  // Port p takes slice (p - s) mod 4 in slot s, bit 4p + k of the route
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        route_next[4*p+k] = ((2'(p) - slot_next[1:0]) == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route <= 16'h8421;
    end else begin
      route <= route_next;
    end
  end

  always_comb begin
    port_contrib = '0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (route[4*p+k] && valid[k]) begin
          port_contrib[32*p +: 32] = port_contrib[32*p +: 32] | data[32*k +: 32];
        end
      end
    end
  end

endmodule
