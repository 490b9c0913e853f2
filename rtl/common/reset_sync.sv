// ============================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assertion
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic       reset_n;
  logic [1:0] stages;

  // Scan mode holds the reset released, so shifting never clears a chain.
  assign reset_n = rst_n_in | scan_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign rst_n_out = stages[1] | scan_mode;

endmodule
