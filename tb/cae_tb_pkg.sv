// ============================================================================
// cae_tb_pkg.sv
// Reference arithmetic for the aggregator testbench
// ============================================================================

// The bench is built for one phasor table size and has no default, so a
// build without the define stops here rather than checking the wrong table.
`ifndef TB_PHASOR_ENTRIES
`TB_PHASOR_ENTRIES_is_not_defined
`endif

package cae_tb_pkg;

  localparam int STREAMS       = 8;
  localparam int PORTS         = 4;
  localparam int PAIRS         = 32;
  localparam int SLICES        = 4;
  localparam int LATENCY       = 26;
  localparam int LANE_LOAD     = 22;
  localparam int COMMIT_OFFSET = 36;
  localparam int FRAME_SPACING = 8;
  localparam int DELAY_MAX     = 24'hFFFFFF;
  localparam int ENTRIES       = `TB_PHASOR_ENTRIES;
  localparam int INDEX_BITS    = $clog2(ENTRIES);

  // Sequencer states
  localparam int IDLE    = 0;
  localparam int PLAYING = 1;
  localparam int HOLDING = 2;

  int phasor_table [ENTRIES];

  function automatic int table_entry(int entries, int j);
    real value;
    value = 2047.0 * $sin(3.14159265358979323846 / 2.0 * (real'(j) + 0.5) / real'(entries));
    return $rtoi(value + 0.5);
  endfunction

  function automatic void build_phasor_table();
    for (int j = 0; j < ENTRIES; j++)
      phasor_table[j] = table_entry(ENTRIES, j);
  endfunction

  function automatic int sext12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sext14(logic [13:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sext16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic void phasor(int phase, output int c, output int s);
    int quadrant;
    int index;
    int near;
    int far;
    quadrant = (phase >> 14) & 3;
    index    = (phase >> (14 - INDEX_BITS)) & (ENTRIES - 1);
    near     = phasor_table[index];
    far      = phasor_table[ENTRIES - 1 - index];
    case (quadrant)
      0:       begin c = far;   s = near;  end
      1:       begin c = -near; s = far;   end
      2:       begin c = -far;  s = -near; end
      default: begin c = near;  s = -far;  end
    endcase
  endfunction

  // Phasor of a table of any size, for telling the sizes apart at the outputs
  function automatic void phasor_sized(int entries, int phase, output int c, output int s);
    int quadrant;
    int index;
    int near;
    int far;
    quadrant = (phase >> 14) & 3;
    index    = (phase >> (14 - $clog2(entries))) & (entries - 1);
    near     = table_entry(entries, index);
    far      = table_entry(entries, entries - 1 - index);
    case (quadrant)
      0:       begin c = far;   s = near;  end
      1:       begin c = -near; s = far;   end
      2:       begin c = -far;  s = -near; end
      default: begin c = near;  s = -far;  end
    endcase
  endfunction

  function automatic int interpolate(int a, int b, int f);
    return (a * (256 - f) + b * f + 32) >>> 6;
  endfunction

  function automatic int rotate_i(int vi, int vq, int c, int s);
    return (vi * c - vq * s + 1024) >>> 11;
  endfunction

  function automatic int rotate_q(int vi, int vq, int c, int s);
    return (vi * s + vq * c + 1024) >>> 11;
  endfunction

  function automatic int apply_gain(int r, int gain);
    return (r * gain + 256) >>> 9;
  endfunction

  function automatic int scale(int total, int shift);
    int value;
    value = (total + ((shift == 0) ? 0 : (1 << (shift - 1)))) >>> shift;
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return value;
  endfunction

  // A port sum whose shifted and rounded value lies outside the 16-bit range, which the
  // scaler limits and which sets OUT_SATURATED
  function automatic bit saturates(int total, int shift);
    int value;
    value = (total + ((shift == 0) ? 0 : (1 << (shift - 1)))) >>> shift;
    return value > 32767 || value < -32768;
  endfunction

  function automatic logic [63:0] profile_word(int delay, int rate, int phase_inc, int gain);
    logic [63:0] word;
    word[63:40] = delay[23:0];
    word[39:26] = rate[13:0];
    word[25:10] = phase_inc[15:0];
    word[9:0]   = gain[9:0];
    return word;
  endfunction

  function automatic int delay_code(real samples);
    return $rtoi(samples * 16384.0 + 0.5);
  endfunction

  // Random numbers of the bench's own, so every run repeats whatever the simulator seeds
  class prng;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1 : seed;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(word() % (high - low + 1));
    endfunction
  endclass

  // Stream entries: valid in bit 31, tag in 30:28, sample in 23:0
  class stream_builder;
    logic [31:0] queue [$];
    prng         rng;

    function new(prng source);
      rng = source;
    endfunction

    function void sample(int tag, logic [23:0] value);
      queue.push_back({1'b1, 3'(tag), 4'b0, value});
    endfunction

    function void idle(int count);
      logic [31:0] word;
      for (int i = 0; i < count; i++) begin
        word = rng.word();
        queue.push_back({1'b0, word[30:28], 4'b0, word[23:0]});
      end
    endfunction

    function void frame();
      for (int tag = 0; tag < 8; tag++)
        sample(tag, rng.word());
    endfunction

    function void frames(int count);
      for (int i = 0; i < count; i++)
        frame();
    endfunction

    function void level_frame(int level_i, int level_q);
      for (int tag = 0; tag < 8; tag++)
        sample(tag, {12'(level_i), 12'(level_q)});
    endfunction

    // Negative entries are idle cycles
    function void tags(int list [$]);
      foreach (list[i]) begin
        if (list[i] < 0)
          idle(-list[i]);
        else
          sample(list[i], rng.word());
      end
    endfunction

    // A frame whose tag 7 is sampled at the target edge, given the edge of the next entry
    function bit frame_at(longint target, longint next_edge, bit spread);
      int gaps;
      int pause;
      if (target - next_edge < 7)
        return 1'b0;
      gaps = int'(target - next_edge) - 7;
      if (!spread) begin
        idle(gaps);
        gaps = 0;
      end
      for (int tag = 0; tag < 7; tag++) begin
        if (spread && gaps > 0) begin
          pause = (tag == 6) ? gaps : rng.range(0, gaps);
          idle(pause);
          gaps -= pause;
        end
        sample(tag, rng.word());
      end
      if (gaps > 0)
        idle(gaps);
      sample(7, rng.word());
      return 1'b1;
    endfunction

    function void shuffle(ref int order [$]);
      int j;
      int held;
      for (int i = order.size() - 1; i > 0; i--) begin
        j        = rng.range(0, i);
        held     = order[i];
        order[i] = order[j];
        order[j] = held;
      end
    endfunction
  endclass

endpackage
