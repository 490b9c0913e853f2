// ============================================================================
// reset_bridge.sv
// Foreign reset, asserted asynchronously, released in this clock
// ============================================================================

module reset_bridge (
  input  logic clk,
  input  logic rst_n,
  input  logic source_rst_n,
  input  logic scan_mode,
  output logic ready
);

  logic       clear_n;
  logic [1:0] stages;

  // The foreign reset clears both stages at once, so ready falls with it. It
  // rises two or three edges of clk after the foreign reset is released, or
  // after this domain's own reset. Scan mode holds the clear released, so
  // shifting never clears a chain.
  assign clear_n = source_rst_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stages <= 2'b00;
    end else if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign ready = stages[1];

endmodule
