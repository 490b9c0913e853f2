// ============================================================================
// write_crossing.sv
// Ring to core write, held word handshake
// ============================================================================

module write_crossing #(
  parameter int WIDTH = 8
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             scan_enable,
  input  logic             core_ready,
  input  logic             request,
  input  logic [WIDTH-1:0] request_word,
  output logic             idle,
  input  logic             clk,
  input  logic             rst_n,
  output logic             strobe,
  output logic [WIDTH-1:0] word
);

  logic word_clk;
  logic req;
  logic req_core;
  logic ack;
  logic ack_ring;

  // Ring side
  // The word loads only with a request, so its gate opens in that cycle
  // alone.
  clock_gate u_word_gate (
    .clk         (ring_clk),
    .enable      (request),
    .test_enable (scan_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= request_word;
  end

  // A core in reset never answers, so the request is withdrawn to leave the
  // crossing idle for the first write after the core reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
    end else if (request) begin
      req <= 1'b1;
    end else if (ack_ring || !core_ready) begin
      req <= 1'b0;
    end
  end

  cdc_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_ring)
  );

  assign idle = !req && !ack_ring;

  // Core side
  cdc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_core)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_core;
    end
  end

  assign strobe = req_core && !ack;

endmodule
