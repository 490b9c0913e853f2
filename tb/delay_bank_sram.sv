// ============================================================================
// delay_bank_sram.sv
// Delay bank SRAM model with an injectable marker fault
// ============================================================================

// The kit's functional model with one addition. With +bank_fault_ns=T the
// instance in slice +bank_fault_slice, bank +bank_fault_bank inverts the marker
// of word +bank_fault_address at the first falling A_CLK edge at or after T ns.
// With +bank_fault_set=M as well (8 binary digits, marker bit 7 first) it sets
// the marker bits of M to 1 instead and keeps the others, a fault in those bits
// alone.
// The instance finds its slice and bank in its own path, which reads
// ...u_sliceK...bank[B].u_delay_bank... in the RTL and in flattened netlists.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Fault settings
  int         slice_number  = -1;
  int         bank_number   = -1;
  int         fault_slice   = -1;
  int         fault_bank    = -1;
  int         fault_address = 0;
  real        fault_ns      = 0.0;
  logic [7:0] fault_set     = '0;
  bit         armed         = 1'b0;

  initial begin
    string path;
    bit    in_bank;
    path    = $sformatf("%m");
    in_bank = 1'b0;
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_slice" && path[i + 7] >= "0" && path[i + 7] <= "3")
        slice_number = int'(path[i + 7] - "0");
      if (path.substr(i, i + 4) == "bank[" && path[i + 5] >= "0" && path[i + 5] <= "3")
        bank_number = int'(path[i + 5] - "0");
      if (path.substr(i, i + 7) == "u_delay_")
        in_bank = 1'b1;
    end
    if ($value$plusargs("bank_fault_ns=%f", fault_ns) &&
        $value$plusargs("bank_fault_slice=%d", fault_slice) &&
        $value$plusargs("bank_fault_bank=%d", fault_bank) &&
        $value$plusargs("bank_fault_address=%d", fault_address))
      armed = in_bank && slice_number == fault_slice && bank_number == fault_bank;
    if (!$value$plusargs("bank_fault_set=%b", fault_set))
      fault_set = '0;
  end

  // Fault
  always @(negedge A_CLK) begin
    logic [31:0] held;
    logic [31:0] faulty;
    if (armed && $realtime >= fault_ns) begin
      armed  = 1'b0;
      held   = i_SRAM_1P_behavioral_bm_bist.memory[fault_address];
      faulty = (fault_set != 0) ? {held[31:24] | fault_set, held[23:0]} : {~held[31:24], held[23:0]};
      i_SRAM_1P_behavioral_bm_bist.memory[fault_address] = faulty;
      $display("BANK FAULT slice %0d bank %0d address %0d changed from %h to %h at %0.3f ns",
               slice_number, bank_number, fault_address, held, faulty, $realtime);
    end
  end

endmodule
