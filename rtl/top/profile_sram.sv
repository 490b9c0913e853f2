// ============================================================================
// profile_sram.sv
// Profile SRAM 256x64 with its port registers
// ============================================================================

module profile_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [7:0]  address,
  output logic [63:0] read_data
);

  logic        enable;
  logic        write_enable;
  logic        read_enable;
  logic        address_load;
  logic        address_clk;
  logic        data_clk;
  logic [63:0] data;
  logic [63:0] dout;

  // Input registers next to the macro, a write wins over a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      write_enable <= 1'b0;
      read_enable  <= 1'b0;
    end else begin
      enable       <= read || write;
      write_enable <= write;
      read_enable  <= read && !write;
    end
  end

  // The address loads only with a read or a write, and the data only with
  // a write, so each one is clocked through a gate that opens in those
  // cycles alone.
  assign address_load = write || read;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (write) begin
      address <= write_address;
    end else begin
      address <= read_address;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= write_data;
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  // Output register next to the macro, no logic in between
  always_ff @(posedge clk) begin
    read_data <= dout;
  end

endmodule
