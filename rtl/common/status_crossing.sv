// ============================================================================
// status_crossing.sv
// Core to ring status mirror, held word handshake
// ============================================================================

module status_crossing #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic [WIDTH-1:0] status,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             core_ready,
  output logic [WIDTH-1:0] mirror,
  output logic             valid
);

  logic             word_load;
  logic             word_clk;
  logic [WIDTH-1:0] word;
  logic             req;
  logic             req_ring;
  logic             ack;
  logic             ack_core;
  logic             capture;
  logic             mirror_clk;
  logic             refreshed;

  // Core side, refreshed whenever the handshake is back at rest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (!req && !ack_core) begin
      req <= 1'b1;
    end else if (req && ack_core) begin
      req <= 1'b0;
    end
  end

  // The word loads only out of reset, so a core reset never changes it
  // while the ring side may still be capturing it. It loads once for each
  // handshake, when the handshake is back at rest, so its gate opens in
  // that cycle alone.
  assign word_load = rst_n && !req && !ack_core;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= status;
  end

  cdc_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_core)
  );

  // Ring side
  cdc_sync u_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (req),
    .q     (req_ring)
  );

  assign capture = req_ring && !ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_ring;
    end
  end

  // The mirror loads only in the capture cycle of each handshake, so its
  // gate opens in that cycle alone.
  clock_gate u_mirror_gate (
    .clk         (ring_clk),
    .enable      (capture),
    .test_enable (scan_enable),
    .gated_clk   (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    mirror <= word;
  end

  // The first word after a ring reset may have been loaded before it, so
  // the mirror turns valid only with the second.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      refreshed <= 1'b0;
    end else if (capture) begin
      refreshed <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      valid <= 1'b0;
    end else if (!core_ready) begin
      valid <= 1'b0;
    end else if (capture && refreshed) begin
      valid <= 1'b1;
    end
  end

endmodule
