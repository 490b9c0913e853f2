// ============================================================================
// slice_pair_registers.sv
// Shadow and active parameters with delay ramp
// ============================================================================

module slice_pair_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [1:0]  slice_id,
  input  logic        param_valid,
  input  logic [4:0]  param_pair,
  input  logic [63:0] param_data,
  input  logic        param_commit,
  input  logic        window_start,
  input  logic        slot_first,
  input  logic [2:0]  slot_pair,
  input  logic [7:0]  slot_select,
  output logic [9:0]  slot_whole,
  output logic [7:0]  slot_fraction,
  output logic [15:0] slot_phase_inc,
  output logic [9:0]  slot_gain,
  output logic        ramp_saturated
);

  logic             valid_q;
  logic [4:0]       pair_q;
  logic [63:0]      data_q;
  logic             commit_q;
  logic [7:0]       shadow_load;
  logic [7:0][63:0] shadow;
  logic             commit_pending;
  logic             commit_apply;
  logic             fixed_clk;
  logic [7:0][39:0] fixed;
  logic [7:0][23:0] delay;
  logic [7:0]       clamped;
  logic [63:0]      slot_word;
  logic [23:0]      slot_delay;
  logic [13:0]      slot_rate;
  logic [7:0]       step_select;
  logic [23:0]      step_delay;
  logic [13:0]      step_rate;
  logic [25:0]      ramp_sum;
  logic [23:0]      ramp_delay;
  logic             ramp_clamped;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      valid_q  <= param_valid;
      commit_q <= param_commit;
    end
  end

  always_ff @(posedge clk) begin
    pair_q <= param_pair;
    data_q <= param_data;
  end

  // Shadow sets
  for (genvar p = 0; p < 8; p++) begin : shadow_set
    logic        gated_clk;
    logic [63:0] word;

    assign shadow_load[p] = valid_q & (pair_q == {slice_id, 3'(p)});

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_load[p] | ~rst_n),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        word <= 64'd0;
      end else begin
        word <= data_q;
      end
    end

    assign shadow[p] = word;
  end

  // Commit at the next window start
  assign commit_apply = window_start & commit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit_q | (commit_pending & ~window_start);
    end
  end

  // Active rate, phase increment and gain
  clock_gate u_fixed_gate (
    .clk         (clk),
    .enable      (commit_apply | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (fixed_clk)
  );

  for (genvar p = 0; p < 8; p++) begin : fixed_set
    logic [39:0] value;

    always_ff @(posedge fixed_clk) begin
      if (!rst_n) begin
        value <= 40'd0;
      end else begin
        value <= shadow[p][39:0];
      end
    end

    assign fixed[p] = value;
  end

  // Slot read
  // Slot 0 is read in the window start cycle, before a pending commit has
  // reached the active set, so it takes its pair's shadow set directly.
  always_comb begin
    if (slot_first && commit_pending) begin
      slot_word = shadow[{1'b0, slice_id}];
    end else begin
      slot_word = {delay[slot_pair], fixed[slot_pair]};
    end
  end

  assign slot_delay     = slot_word[63:40];
  assign slot_whole     = slot_delay[23:14];
  assign slot_fraction  = slot_delay[13:6];
  assign slot_rate      = slot_word[39:26];
  assign slot_phase_inc = slot_word[25:10];
  assign slot_gain      = slot_word[9:0];

  // Delay ramp
  // Each pair steps once per window, one edge after its slot has read the
  // delay, which gives the value due at the next window start. A commit at
  // that start overwrites the step, including the step of slot 7 when it
  // lands on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_select <= 8'd0;
    end else begin
      step_select <= slot_select;
    end
  end

  always_ff @(posedge clk) begin
    step_delay <= slot_delay;
    step_rate  <= slot_rate;
  end

  assign ramp_sum     = {2'b00, step_delay} + {{12{step_rate[13]}}, step_rate};
  assign ramp_clamped = ramp_sum[25] | ramp_sum[24];
  assign ramp_delay   = ramp_sum[25] ? 24'd0 :
                        ramp_sum[24] ? 24'hff_ffff :
                                       ramp_sum[23:0];

  // Active delay per pair
  for (genvar p = 0; p < 8; p++) begin : delay_set
    logic        gated_clk;
    logic [23:0] value;
    logic        flag;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (step_select[p] | commit_apply | ~rst_n),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= 24'd0;
        flag  <= 1'b0;
      end else if (commit_apply) begin
        value <= shadow[p][63:40];
        flag  <= 1'b0;
      end else begin
        value <= ramp_delay;
        flag  <= ramp_clamped;
      end
    end

    assign delay[p]   = value;
    assign clamped[p] = flag;
  end

  // Saturation at the window start
  // The step of slot 7 can still be in the ramp stage, so it is checked
  // beside the flags.
  assign ramp_saturated = window_start & ~commit_pending &
                          ((|clamped) | ((|step_select) & ramp_clamped));

endmodule
