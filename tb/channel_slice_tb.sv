// ============================================================================
// channel_slice_tb.sv
// Self-checking testbench of the channel slice at its ports
// ============================================================================

`timescale 1ns/1ps

module channel_slice_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real RING_PERIOD   = 50.0;
  localparam real RING_PHASE    = 3.37;
  localparam real RESET_MINIMUM = 8.0 * RING_PERIOD;
  localparam int  FRAME_SPACING = 8;
  localparam int  SLOTS         = 8;
  localparam int  OFFSET_LAST   = 25;
  localparam int  DRAIN_CYCLES  = 40;

  // Tag 7 presented on the slice's in_* in cycle t is taken by its input
  // register at edge t + 1, which is edge 2 when counted from the top's in_*.
  // Slot 7 loads the contribution register at edge 18 of that count, which is
  // edge t + 17, and slot s loads it 7 - s edges earlier, so slot s shows on
  // contrib_* in cycle t + 10 + s.
  localparam int  WINDOW_LAG    = 10;

  // A fall of rst_n presented in cycle r is registered at edge r + 1 and acts
  // at edge r + 2, so a running window can still show in cycle r + 1.
  localparam int  RESET_LAG     = 1;

  string test_name    = "windows";
  int    seed         = 1;
  int    error_limit  = 5;
  int    slice_number = 0;
  real   period_ns    = 8.68;
  real   clk_half     = 4.34;
  int    hold_cycles  = 48;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk            = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        rst_n          = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic [1:0]  slice_id       = 2'd0;
  logic [23:0] in_data        = '0;
  logic [2:0]  in_tag         = '0;
  logic        in_valid       = 1'b0;
  logic        param_valid    = 1'b0;
  logic [4:0]  param_pair     = '0;
  logic [63:0] param_data     = '0;
  logic        param_commit   = 1'b0;
  logic        contrib_valid;
  logic [31:0] contrib_data;
  logic [7:0]  ring_in_data   = '0;
  logic        ring_in_frame  = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_enable    = 1'b0;
  logic        scan_mode      = 1'b0;
  logic [3:0]  scan_in        = '0;
  logic [3:0]  scan_out;

  channel_slice dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .slice_id       (slice_id),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .in_valid       (in_valid),
    .param_valid    (param_valid),
    .param_pair     (param_pair),
    .param_data     (param_data),
    .param_commit   (param_commit),
    .contrib_valid  (contrib_valid),
    .contrib_data   (contrib_data),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and ring reset
  // ==========================================================================

  longint cycle = 0;

  initial begin
    #(0.001);
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Ring reset, once
  initial begin
    #(RESET_MINIMUM + 2.0 * RING_PERIOD);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int          errors = 0;
  int unsigned state  = 32'h1;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= error_limit)
      $finish;
  endfunction

  function automatic int unsigned random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // One entry per clk cycle. A marked entry holds a tag 7 that must end a frame.
  typedef struct packed {
    logic        reset;
    logic        valid;
    logic [2:0]  tag;
    logic        marked;
    logic [23:0] data;
  } entry_t;

  entry_t stimulus [$];
  logic   marked   = 1'b0;
  int     next_tag = 0;

  function automatic void push(input bit reset, input bit valid, input int tag, input bit mark);
    entry_t entry;
    int unsigned word;
    word         = random_word();
    entry.reset  = reset;
    entry.valid  = valid;
    entry.tag    = 3'(tag);
    entry.marked = mark;
    entry.data   = word[31:8];
    stimulus.push_back(entry);
  endfunction

  function automatic void sample(input int tag);
    push(1'b0, 1'b1, tag, 1'b0);
  endfunction

  function automatic void idle(input int count);
    for (int i = 0; i < count; i++)
      push(1'b0, 1'b0, random_range(0, 7), 1'b0);
  endfunction

  function automatic void frame();
    for (int tag = 0; tag < 8; tag++)
      sample(tag);
    next_tag = 0;
  endfunction

  function automatic void frame_with_gaps();
    for (int tag = 0; tag < 8; tag++) begin
      idle(random_range(0, 2));
      sample(tag);
    end
    next_tag = 0;
  endfunction

  function automatic void frame_marked();
    for (int tag = 0; tag < 7; tag++)
      sample(tag);
    push(1'b0, 1'b1, 7, 1'b1);
    next_tag = 0;
  endfunction

  function automatic void tags(input int list [$]);
    foreach (list[i])
      sample(list[i]);
  endfunction

  // Shuffled tags, tag 7 not always last
  function automatic void frame_shuffled();
    int order [8];
    int pick;
    int held;
    for (int i = 0; i < 8; i++)
      order[i] = i;
    for (int i = 7; i > 0; i--) begin
      pick        = random_range(0, i);
      held        = order[i];
      order[i]    = order[pick];
      order[pick] = held;
    end
    for (int i = 0; i < 8; i++)
      sample(order[i]);
  endfunction

  // Gapless stream that carries on from the last tag pushed
  function automatic void stream_sample(input bit reset);
    push(reset, 1'b1, next_tag, 1'b0);
    next_tag = (next_tag + 1) % 8;
  endfunction

  function automatic void core_reset(input int cycles);
    for (int i = 0; i < cycles; i++)
      push(1'b1, 1'b0, random_range(0, 7), 1'b0);
    next_tag = 0;
  endfunction

  always @(negedge clk) begin
    entry_t entry;
    int unsigned word;
    if (stimulus.size() != 0) begin
      entry    = stimulus.pop_front();
      rst_n    <= !entry.reset;
      in_valid <= entry.valid;
      in_tag   <= entry.tag;
      in_data  <= entry.data;
      marked   <= entry.marked;
    end else begin
      word     = random_word();
      rst_n    <= 1'b1;
      in_valid <= 1'b0;
      in_tag   <= word[2:0];
      in_data  <= word[31:8];
      marked   <= 1'b0;
    end
  end

  // ==========================================================================
  // Reference of the frame rule
  // ==========================================================================

  localparam byte NONE     = 0;
  localparam byte REQUIRED = 1;
  localparam byte OPTIONAL = 2;

  // Expected contrib_valid by cycle, with the frame end of each slot
  byte    expected [longint];
  longint slot_end [longint];

  bit     in_reset      = 1'b0;
  bit     synced        = 1'b0;
  bit     any_end       = 1'b0;
  longint last_end      = 0;
  longint check_from    = -1;
  longint last_fall     = -1;
  longint fall_end      = -1;
  longint last_release  = -1;
  longint release_end   = -1;
  int     windows       = 0;
  int     dropped       = 0;
  int     resets        = 0;
  int     windows_cut   = 0;
  int     spaced_eight  = 0;
  int     spaced_seven  = 0;
  int     slots_checked = 0;

  function automatic void accept(input longint c);
    for (int s = 0; s < SLOTS; s++) begin
      expected[c + WINDOW_LAG + s] = REQUIRED;
      slot_end[c + WINDOW_LAG + s] = c;
    end
    if (any_end && c - last_end == FRAME_SPACING)
      spaced_eight++;
    if (release_end < 0)
      release_end = c;
    windows++;
    any_end  = 1'b1;
    last_end = c;
  endfunction

  // Slots after the registered reset has acted are lost
  function automatic void cut(input longint fall);
    bit lost;
    lost = 1'b0;
    for (longint c = fall + RESET_LAG + 1; c <= fall + WINDOW_LAG + SLOTS + 2; c++)
      if (expected.exists(c)) begin
        expected.delete(c);
        slot_end.delete(c);
        lost = 1'b1;
      end
    for (longint c = fall + 1; c <= fall + RESET_LAG; c++)
      if (expected.exists(c))
        expected[c] = OPTIONAL;
    if (lost)
      windows_cut++;
  endfunction

  // Inputs presented in cycle c, taken at edge c + 1
  function automatic void model_cycle(input longint c);
    bit taken;
    taken = 1'b0;
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        cut(c);
        if (check_from < 0)
          check_from = c + RESET_LAG + 1;
        else
          resets++;
        last_fall = c;
        fall_end  = any_end ? last_end : -1;
      end
      in_reset = 1'b1;
      synced   = 1'b0;
      any_end  = 1'b0;
    end else if (in_reset) begin
      in_reset     = 1'b0;
      last_release = c;
      release_end  = -1;
      if (in_valid)
        fail($sformatf("bench presented a sample in cycle %0d, the first with rst_n high", c));
    end else if (in_valid) begin
      if (in_tag == 3'd0)
        synced = 1'b1;
      if (synced && in_tag == 3'd7) begin
        if (!any_end || c - last_end >= FRAME_SPACING) begin
          accept(c);
          taken = 1'b1;
        end else begin
          if (c - last_end == FRAME_SPACING - 1)
            spaced_seven++;
          dropped++;
        end
      end
    end
    if (marked && !taken)
      fail($sformatf("bench expected the tag 7 of cycle %0d to end a frame", c));
  endfunction

  always @(posedge clk) begin
    model_cycle(cycle);
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  function automatic string stray_context(input longint c);
    if (last_fall >= 0 && (last_release < last_fall || c <= last_release))
      return $sformatf("during the core reset whose fall was presented in cycle %0d", last_fall);
    if (last_release >= 0 && (release_end < 0 || c < release_end + WINDOW_LAG))
      return $sformatf("a lone pulse %0d cycles after rst_n rose in cycle %0d and before the window of any frame end since then (fall in cycle %0d%s)",
                       c - last_release, last_release, last_fall,
                       (fall_end < 0) ? "" : $sformatf(", %0d cycles after the frame end in cycle %0d", last_fall - fall_end, fall_end));
    if (any_end)
      return $sformatf("last accepted frame end in cycle %0d, window in cycles %0d to %0d",
                       last_end, last_end + WINDOW_LAG, last_end + WINDOW_LAG + SLOTS - 1);
    return "before any accepted frame end";
  endfunction

  function automatic void check_slot(input longint c);
    byte kind;
    int  slot;
    kind = expected.exists(c) ? expected[c] : NONE;
    slot = slot_end.exists(c) ? int'(c - slot_end[c] - WINDOW_LAG) : -1;
    case (kind)
      REQUIRED: begin
        if (contrib_valid !== 1'b1)
          fail($sformatf("contrib_valid is %b in cycle %0d, slot %0d of the window of the frame end in cycle %0d",
                         contrib_valid, c, slot, slot_end[c]));
        else if (contrib_data !== 32'h0)
          fail($sformatf("contrib_data is %h in slot %0d of the window of the frame end in cycle %0d, with no commit since reset",
                         contrib_data, slot, slot_end[c]));
        else
          slots_checked++;
      end
      OPTIONAL: begin
        if (contrib_valid !== 1'b0 && contrib_valid !== 1'b1)
          fail($sformatf("contrib_valid is %b in cycle %0d", contrib_valid, c));
        else if (contrib_valid && contrib_data !== 32'h0)
          fail($sformatf("contrib_data is %h in slot %0d of the window of the frame end in cycle %0d, with no commit since reset",
                         contrib_data, slot, slot_end[c]));
      end
      default: begin
        if (contrib_valid !== 1'b0)
          fail($sformatf("contrib_valid is %b in cycle %0d outside any window, %s",
                         contrib_valid, c, stray_context(c)));
      end
    endcase
    expected.delete(c);
    slot_end.delete(c);
  endfunction

  // Outputs of cycle c, once the first reset has acted
  always @(negedge clk)
    if (check_from >= 0 && cycle >= check_from)
      check_slot(cycle);

  // ==========================================================================
  // Tests
  // ==========================================================================

  function automatic void lead_in();
    int first;
    first = random_range(1, 7);
    for (int tag = first; tag < 8; tag++)
      sample(tag);
  endfunction

  // Frame rule at the slice pins, with drops and irregular input
  function automatic void test_windows();
    core_reset(hold_cycles);
    push(1'b0, 1'b0, 0, 1'b0);
    lead_in();

    // Spacing of frame ends
    frame_marked();
    frame_marked();
    tags('{0, 1, 2, 3, 4, 5, 7});
    frame_marked();
    tags('{0, 1, 2, 7});
    tags('{0, 1, 2});
    push(1'b0, 1'b1, 7, 1'b1);
    idle(3);
    frame_marked();
    tags('{0, 7});
    idle(8);
    frame_marked();

    // Irregular frames
    for (int i = 0; i < 48; i++) begin
      case (random_range(0, 9))
        0, 1, 2: frame();
        3:       frame_with_gaps();
        4:       idle(random_range(1, 12));
        5:       tags('{0, 1, 7});
        6:       tags('{0, 1, 2, 3, 4, 5, 7});
        7:       frame_shuffled();
        8:       tags('{0, 1, 2, 3, 3, 4, 5, 6, 7});
        default: tags('{7, 0, 1, 2, 3, 4, 5, 6, 7});
      endcase
    end
    frame();
  endfunction

  // Core resets whose fall is placed at each offset from a frame's tag 7
  function automatic void test_resets();
    int offsets [OFFSET_LAST + 1];
    int pick;
    int held;
    for (int i = 0; i <= OFFSET_LAST; i++)
      offsets[i] = i;
    if (seed != 1)
      for (int i = OFFSET_LAST; i > 0; i--) begin
        pick          = random_range(0, i);
        held          = offsets[i];
        offsets[i]    = offsets[pick];
        offsets[pick] = held;
      end

    core_reset(hold_cycles);
    push(1'b0, 1'b0, 0, 1'b0);
    lead_in();
    frame();

    foreach (offsets[i]) begin
      // Frames before
      if (random_range(0, 1) == 0)
        frame();
      else
        frame_with_gaps();
      frame();

      // Target frame, then the stream runs on into the fall
      for (int tag = 0; tag < 7; tag++)
        sample(tag);
      if (offsets[i] == 0) begin
        push(1'b1, 1'b1, 7, 1'b0);
      end else begin
        push(1'b0, 1'b1, 7, 1'b1);
        next_tag = 0;
        for (int k = 1; k < offsets[i]; k++)
          stream_sample(1'b0);
        stream_sample(1'b1);
      end
      core_reset(hold_cycles + random_range(0, 2) - 1);

      // First cycle with rst_n high carries no sample
      push(1'b0, 1'b0, 0, 1'b0);
      idle(random_range(0, 2));

      // Frames after
      case (random_range(0, 3))
        0:       lead_in();
        1:       tags('{0, 7});
        2:       tags('{5, 6, 7, 0, 1, 7});
        default: ;
      endcase
      frame_marked();
      frame_marked();
    end
    frame();
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int unsigned mixed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "windows";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 5;
    if (!$value$plusargs("slice_id=%d", slice_number))
      slice_number = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    clk_half    = period_ns / 2.0;
    hold_cycles = $rtoi($ceil(RESET_MINIMUM / period_ns)) + 1;
    slice_id    = 2'(slice_number);

    mixed = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    for (int i = 0; i < test_name.len(); i++)
      mixed = (mixed ^ 32'(test_name[i])) * 32'h0100_0193;
    state = (mixed == 0) ? 32'h1 : mixed;

    case (test_name)
      "windows": test_windows();
      "resets":  test_resets();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase

    wait (stimulus.size() == 0);
    repeat (DRAIN_CYCLES) @(posedge clk);
    @(negedge clk);
    #(0.1);

    // Coverage of the run itself
    if (expected.size() != 0)
      fail($sformatf("%0d expected window slots were never checked", expected.size()));
    if (windows < 10 || slots_checked < 8 * 10)
      fail($sformatf("only %0d windows and %0d slots checked", windows, slots_checked));
    if (test_name == "windows" && (dropped == 0 || spaced_seven == 0 || spaced_eight == 0))
      fail($sformatf("frame rule not reached: %0d drops, %0d at spacing 7, %0d at spacing 8",
                     dropped, spaced_seven, spaced_eight));
    if (test_name == "resets" && (resets != OFFSET_LAST + 1 || windows_cut == 0))
      fail($sformatf("%0d core resets with %0d windows cut, expected %0d resets",
                     resets, windows_cut, OFFSET_LAST + 1));

    $display("%s: %0d windows, %0d slots, %0d frames dropped, %0d core resets, %0d windows cut, %0d errors",
             test_name, windows, slots_checked, dropped, resets, windows_cut, errors);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(1.0e6);
    fail("watchdog expired");
    $finish;
  end

endmodule
