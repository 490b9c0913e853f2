// ============================================================================
// aggregator_tb.sv
// Self-checking top-level testbench of the aggregator
// ============================================================================

`timescale 1ns/1ps

module aggregator_tb;

  import cae_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real RING_PERIOD   = 50.0;
  localparam real RING_PHASE    = 3.37;
  localparam real RESET_MINIMUM = 8.0 * RING_PERIOD;
  localparam real CORE_READ_BY  = 8.0 * RING_PERIOD;
  localparam int  RING_READ_BY  = 13;
  localparam int  MIRROR_LAG    = 200;

  string test_name;
  int    seed;
  int    error_limit;
  bit    trace;
  real   period_ns;
  real   clk_half;
  real   ring_half;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic [23:0]  in_data        = '0;
  logic [2:0]   in_tag         = '0;
  logic         in_valid       = 1'b0;
  logic [127:0] out_data;
  logic [3:0]   out_valid;
  logic [7:0]   ring_in_data   = '0;
  logic         ring_in_frame  = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_enable    = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [3:0]   scan_in        = '0;
  logic [3:0]   scan_out;

  aggregator dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .in_valid       (in_valid),
    .out_data       (out_data),
    .out_valid      (out_valid),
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
  // Clocks
  // ==========================================================================

  longint cycle     = 0;
  longint ring_edge = 0;
  real    clk_rise  = 0.0;
  real    ring_rise = 0.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 3;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    clk_half  = period_ns / 2.0;
    ring_half = RING_PERIOD / 2.0;
  end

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
      #(ring_half);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle    <= cycle + 1;
    clk_rise <= $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
    ring_rise <= $realtime;
  end

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int            errors = 0;
  int            checks = 0;
  prng           rng    = new(32'h1234_5678);
  stream_builder stream = new(rng);

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, ring edge %0d, %0t)", message, cycle, ring_edge, $realtime);
    if (errors >= error_limit)
      $finish;
  endfunction

  function automatic int unsigned random_word();
    return rng.word();
  endfunction

  function automatic int random_range(int low, int high);
    return rng.range(low, high);
  endfunction

  // ==========================================================================
  // Stream driver
  // ==========================================================================

  always @(negedge clk) begin
    logic [31:0] word;
    if (stream.queue.size() != 0) begin
      word     = stream.queue.pop_front();
      in_valid <= word[31];
      in_tag   <= word[30:28];
      in_data  <= word[23:0];
    end else begin
      word     = random_word();
      in_valid <= 1'b0;
      in_tag   <= word[2:0];
      in_data  <= word[31:8];
    end
  end

  // Edge at which the next pushed entry is sampled, called just after a posedge
  function automatic longint next_stream_edge();
    return cycle + 1 + longint'(stream.queue.size());
  endfunction

  function automatic void push_frame_at(input longint target, input bit spread);
    if (!stream.frame_at(target, next_stream_edge(), spread))
      fail($sformatf("frame end %0d cannot be placed after edge %0d", target, next_stream_edge()));
  endfunction

  task automatic sync_clk();
    @(posedge clk);
    #(0.1);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(0.1);
  endtask

  task automatic wait_stream_empty();
    while (stream.queue.size() != 0)
      @(posedge clk);
    #(0.1);
  endtask

  // Stream empty and every output of it delivered
  task automatic drain();
    wait_stream_empty();
    wait_cycles(LATENCY + 12);
  endtask

  // ==========================================================================
  // Reference model of the core
  // ==========================================================================

  // The model counts the edge at which the hub input register captures a sample. Tag 7 is on
  // in_* from the edge before, which is where the latency of 26 and the commit rule count from.

  // Loaded flags as the ring side holds them
  logic [1:0]  ring_flags = '0;

  // Settings as the core sees them
  bit          sb_enable;
  int          sb_out_shift;
  int          sb_step_frames;
  bit          sb_loaded [2];
  logic [63:0] sb_sram [2][256];

  // Frame tracking
  bit          sb_synced;
  bit          sb_any_end;
  longint      sb_last_end;
  logic [23:0] sb_newest [STREAMS];
  bit          sb_newest_ok [STREAMS];
  int          sb_window;
  int          sb_hist_i [STREAMS][2048];
  int          sb_hist_q [STREAMS][2048];
  longint      sb_t7 [8192];

  // Pair parameters
  int          sb_delay [PAIRS];
  int          sb_rate [PAIRS];
  int          sb_inc [PAIRS];
  int          sb_gain [PAIRS];
  int          sb_phase [PAIRS];
  int          sb_contrib_i [PAIRS];
  int          sb_contrib_q [PAIRS];

  // Sequencer
  int          sb_mode;
  int          sb_seq_sram;
  int          sb_step;
  int          sb_count;
  bit          sb_loading;
  bit          sb_commit_pending;
  longint      sb_commit_edge;
  logic [63:0] sb_commit_words [PAIRS];
  logic [63:0] sb_apply_words [PAIRS];
  int          sb_loads;
  int          sb_releases;
  int          sb_commit_lag [8];

  // Delay bank word with a wrong marker, as a sample index per stream
  int          sb_marked [STREAMS];
  int          sb_marked_reads;

  // Sticky status
  logic [6:0]  sb_top_status;
  logic [3:0]  sb_slice_status [SLICES];

  // Edges at which a port's lane result loads in the scaler with a half limited, which set
  // OUT_SATURATED (bit 2 of the top's STATUS) and the port's PORT_SATURATED bit (3 + port),
  // and the port sums of the last window
  longint      sb_clip_edges [$];
  int          sb_clip_ports [$];
  int          sb_sum_i [PORTS];
  int          sb_sum_q [PORTS];

  // Top register write taken at a known edge (none while the edge is negative), CONTROL or
  // STATUS
  longint      sb_timed_edge = -1;
  bit          sb_timed_control;
  logic [63:0] sb_timed_data;

  // Outputs
  logic [159:0] sb_out_queue [$];
  logic [127:0] sb_last_out;

  // Interpolated values of the last window, for the phasor probe
  int           sb_v_i [PAIRS];
  int           sb_v_q [PAIRS];

  // Phasor probe: each window's output for tables of 128, 256 and 512 entries
  localparam int SIZES = 3;

  bit           probe_active = 1'b0;
  logic [415:0] probe_queue [$];
  int           probe_windows;
  int           probe_telling;
  int           probe_matches [SIZES];
  bit           probe_named;

  // Register values read back from the mirrors
  localparam int H_CONTROL = 0;
  localparam int H_STEP    = 1;
  localparam int H_SEQ     = 2;
  localparam int H_TOP     = 3;
  localparam int H_SLICE   = 4;
  localparam int H_LOADED  = 8;
  localparam int H_COUNT   = 9;
  localparam int H_DEPTH   = 32;

  longint      hist_cycle [H_COUNT][H_DEPTH];
  logic [63:0] hist_value [H_COUNT][H_DEPTH];
  logic [63:0] hist_mask [H_COUNT][H_DEPTH];
  int          hist_count [H_COUNT];

  function automatic void note_masked(input int which, input logic [63:0] value, input logic [63:0] mask);
    int last;
    last = (hist_count[which] + H_DEPTH - 1) % H_DEPTH;
    if (hist_count[which] != 0 && hist_value[which][last] == value && hist_mask[which][last] == mask)
      return;
    hist_cycle[which][hist_count[which] % H_DEPTH] = cycle;
    hist_value[which][hist_count[which] % H_DEPTH] = value;
    hist_mask[which][hist_count[which] % H_DEPTH]  = mask;
    hist_count[which]++;
  endfunction

  function automatic void note_value(input int which, input logic [63:0] value);
    note_masked(which, value, '1);
  endfunction

  function automatic bit value_seen(input int which, input logic [63:0] value, input logic [63:0] mask,
                                    input longint from_cycle, input longint to_cycle);
    int     first;
    longint start;
    longint stop;
    first = (hist_count[which] > H_DEPTH) ? hist_count[which] - H_DEPTH : 0;
    for (int i = first; i < hist_count[which]; i++) begin
      start = hist_cycle[which][i % H_DEPTH];
      stop  = (i + 1 < hist_count[which]) ? hist_cycle[which][(i + 1) % H_DEPTH] : to_cycle + 1;
      if (stop > from_cycle && start <= to_cycle &&
          ((hist_value[which][i % H_DEPTH] ^ value) & mask & hist_mask[which][i % H_DEPTH]) == 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [63:0] sb_seq_status();
    logic [63:0] value;
    value = 64'(sb_seq_sram) << 1;
    if (sb_mode == PLAYING)
      value |= 64'h1 | (64'(sb_step) << 2);
    if (sb_mode == HOLDING)
      value |= 64'h20;
    return value;
  endfunction

  function automatic logic [63:0] sb_seq_mask();
    return 64'h3F;
  endfunction

  // Register values as the bench expects them, noted once per clk edge
  logic [63:0] reg_control = '0;
  logic [63:0] reg_step    = 64'h8;

  function automatic void sb_note_all();
    note_value(H_CONTROL, reg_control);
    note_value(H_STEP, reg_step);
    note_value(H_LOADED, 64'(ring_flags));
    note_masked(H_SEQ, sb_seq_status(), sb_seq_mask());
    note_value(H_TOP, 64'(sb_top_status));
    for (int k = 0; k < SLICES; k++)
      note_value(H_SLICE + k, 64'(sb_slice_status[k]));
  endfunction

  function automatic void sb_reset();
    sb_enable         = 1'b0;
    sb_out_shift      = 0;
    sb_step_frames    = 8;
    sb_synced         = 1'b0;
    sb_any_end        = 1'b0;
    sb_last_end       = 0;
    sb_window         = 0;
    sb_mode           = IDLE;
    sb_seq_sram       = 0;
    sb_step           = 0;
    sb_count          = 0;
    sb_loading        = 1'b0;
    sb_commit_pending = 1'b0;
    sb_commit_edge    = 0;
    sb_top_status     = '0;
    sb_last_out       = '0;
    sb_out_queue.delete();
    sb_clip_edges.delete();
    sb_clip_ports.delete();
    sb_timed_edge = -1;
    for (int s = 0; s < STREAMS; s++) begin
      sb_newest_ok[s] = 1'b0;
      sb_marked[s]    = -1;
    end
    for (int k = 0; k < PAIRS; k++) begin
      sb_delay[k] = 0;
      sb_rate[k]  = 0;
      sb_inc[k]   = 0;
      sb_gain[k]  = 0;
      sb_phase[k] = 0;
    end
    for (int k = 0; k < SLICES; k++)
      sb_slice_status[k] = '0;
    reg_control = '0;
    reg_step    = 64'h8;
  endfunction

  function automatic void sb_abort();
    if (sb_loading) begin
      sb_loading        = 1'b0;
      sb_commit_pending = 1'b0;
    end
    sb_top_status[0] = 1'b1;
    sb_mode          = IDLE;
    sb_seq_sram      = 0;
    sb_step          = 0;
    sb_count         = 0;
  endfunction

  // Loaded flag as the core sees it
  function automatic void sb_set_loaded(input int sram, input bit value);
    if (!value && sb_loaded[sram] && sb_mode == PLAYING && sb_seq_sram == sram)
      sb_abort();
    sb_loaded[sram] = value;
  endfunction

  function automatic void sb_start_load(input longint edge_);
    for (int j = 0; j < PAIRS; j++)
      sb_commit_words[j] = sb_sram[sb_seq_sram][sb_step * PAIRS + j];
    if (trace)
      $display("model load of SRAM %0d step %0d at edge %0d", sb_seq_sram, sb_step, edge_);
    sb_loading        = 1'b1;
    sb_commit_pending = 1'b1;
    sb_commit_edge    = edge_ + COMMIT_OFFSET;
    sb_count          = 0;
    sb_mode           = PLAYING;
    sb_loads++;
  endfunction

  function automatic void sb_sequence(input longint edge_);
    int frames;
    frames = (sb_step_frames < 8) ? 8 : sb_step_frames;
    if (sb_mode == PLAYING) begin
      sb_count++;
      if (sb_count < frames)
        return;
      if (sb_step < 7) begin
        if (sb_enable) begin
          sb_step++;
          sb_start_load(edge_);
        end else begin
          sb_mode = IDLE;
          sb_step = 0;
        end
        return;
      end
      if (!sb_enable) begin
        sb_mode = IDLE;
        sb_step = 0;
        return;
      end
      sb_loaded[sb_seq_sram]  = 1'b0;
      ring_flags[sb_seq_sram] = 1'b0;
      sb_releases++;
      sb_seq_sram ^= 1;
      sb_step = 0;
      sb_mode = HOLDING;
    end
    if (sb_enable && sb_loaded[sb_seq_sram]) begin
      sb_step = 0;
      sb_start_load(edge_);
    end
  endfunction

  // Sample of a stream as a read returns it. A sample from the banks whose word carries a
  // wrong marker reads as zero and sets MARKER_ERROR; the frame register has no marker.
  function automatic void sb_sample(input int stream, input int index, input bit banked,
                                    output int value_i, output int value_q);
    value_i = 0;
    value_q = 0;
    if (index < 0)
      return;
    if (banked && index == sb_marked[stream]) begin
      sb_slice_status[stream / 2][2] = 1'b1;
      sb_marked_reads++;
      return;
    end
    value_i = sb_hist_i[stream][index % 2048];
    value_q = sb_hist_q[stream][index % 2048];
  endfunction

  function automatic void sb_start_window(input longint edge_, input bit commit);
    int          n;
    int          target;
    int          whole;
    int          f;
    int          a_index;
    int          ai;
    int          aq;
    int          bi;
    int          bq;
    int          vi;
    int          vq;
    int          c;
    int          s;
    int          sum_i [PORTS];
    int          sum_q [PORTS];
    int          shift;
    logic [127:0] word;

    n = sb_window;
    sb_window++;
    if (n < 8192)
      sb_t7[n] = edge_;

    // Parameters
    for (int k = 0; k < PAIRS; k++) begin
      sb_phase[k] = (sb_phase[k] + sb_inc[k]) & 16'hFFFF;
      if (commit) begin
        sb_delay[k] = int'(sb_apply_words[k][63:40]);
        sb_rate[k]  = sext14(sb_apply_words[k][39:26]);
        sb_inc[k]   = int'(sb_apply_words[k][25:10]);
        sb_gain[k]  = int'(sb_apply_words[k][9:0]);
      end else begin
        target = sb_delay[k] + sb_rate[k];
        if (target < 0 || target > DELAY_MAX)
          sb_slice_status[k / 8][3] = 1'b1;
        sb_delay[k] = (target < 0) ? 0 : (target > DELAY_MAX) ? DELAY_MAX : target;
      end
    end

    // Frame samples
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (sb_newest_ok[stream]) begin
        sb_hist_i[stream][n % 2048] = sext12(sb_newest[stream][23:12]);
        sb_hist_q[stream][n % 2048] = sext12(sb_newest[stream][11:0]);
      end else begin
        sb_hist_i[stream][n % 2048] = 0;
        sb_hist_q[stream][n % 2048] = 0;
        sb_slice_status[stream / 2][1] = 1'b1;
      end
      sb_newest_ok[stream] = 1'b0;
    end

    // Contributions and port sums
    for (int p = 0; p < PORTS; p++) begin
      sum_i[p] = 0;
      sum_q[p] = 0;
    end
    for (int k = 0; k < PAIRS; k++) begin
      int stream;
      stream  = k / PORTS;
      whole   = sb_delay[k] >> 14;
      f       = (sb_delay[k] >> 6) & 8'hFF;
      a_index = n - whole;
      sb_sample(stream, a_index, whole != 0, ai, aq);
      sb_sample(stream, a_index - 1, 1'b1, bi, bq);
      vi      = interpolate(ai, bi, f);
      vq      = interpolate(aq, bq, f);
      sb_v_i[k] = vi;
      sb_v_q[k] = vq;
      phasor(sb_phase[k], c, s);
      sb_contrib_i[k]   = apply_gain(rotate_i(vi, vq, c, s), sb_gain[k]);
      sb_contrib_q[k]   = apply_gain(rotate_q(vi, vq, c, s), sb_gain[k]);
      sum_i[k % PORTS] += sb_contrib_i[k];
      sum_q[k % PORTS] += sb_contrib_q[k];
    end
    shift = sb_shift_at(edge_ - 1 + LANE_LOAD - 2);
    for (int p = 0; p < PORTS; p++)
      word[32 * p +: 32] = {16'(scale(sum_i[p], shift)), 16'(scale(sum_q[p], shift))};

    // Port p's lane result loads LANE_LOAD + p edges after the edge that puts tag 7 on in_*
    for (int p = 0; p < PORTS; p++) begin
      sb_sum_i[p] = sum_i[p];
      sb_sum_q[p] = sum_q[p];
      if (saturates(sum_i[p], shift) || saturates(sum_q[p], shift)) begin
        sb_clip_edges.push_back(edge_ - 1 + LANE_LOAD + p);
        sb_clip_ports.push_back(p);
      end
    end
    if (trace)
      $display("model window %0d at edge %0d%s, output %h at edge %0d", n, edge_, commit ? " with commit" : "",
               word, edge_ + LATENCY - 1);
    sb_out_queue.push_back({32'(edge_ + LATENCY - 1), word});
    expected_from_model(edge_ + LATENCY - 1, word);
    if (probe_active)
      probe_window(edge_ + LATENCY - 1);
  endfunction

  function automatic int size_entries(input int size);
    return 128 << size;
  endfunction

  function automatic logic [127:0] sized_word(input int entries);
    int           c;
    int           s;
    int           sum_i [PORTS];
    int           sum_q [PORTS];
    logic [127:0] word;
    for (int p = 0; p < PORTS; p++) begin
      sum_i[p] = 0;
      sum_q[p] = 0;
    end
    for (int k = 0; k < PAIRS; k++) begin
      phasor_sized(entries, sb_phase[k], c, s);
      sum_i[k % PORTS] += apply_gain(rotate_i(sb_v_i[k], sb_v_q[k], c, s), sb_gain[k]);
      sum_q[k % PORTS] += apply_gain(rotate_q(sb_v_i[k], sb_v_q[k], c, s), sb_gain[k]);
    end
    for (int p = 0; p < PORTS; p++)
      word[32 * p +: 32] = {16'(scale(sum_i[p], sb_out_shift)), 16'(scale(sum_q[p], sb_out_shift))};
    return word;
  endfunction

  function automatic void probe_window(input longint edge_);
    logic [415:0] entry;
    entry[415:384] = 32'(edge_);
    for (int size = 0; size < SIZES; size++)
      entry[128 * size +: 128] = sized_word(size_entries(size));
    probe_queue.push_back(entry);
  endfunction

  // Which table sizes give the output just seen; the first that differs from the bench's is named
  function automatic void probe_output(input logic [127:0] word);
    logic [415:0] entry;
    bit           telling;
    int           seen;
    while (probe_queue.size() != 0 && longint'(probe_queue[0][415:384]) < cycle)
      void'(probe_queue.pop_front());
    if (probe_queue.size() == 0 || longint'(probe_queue[0][415:384]) != cycle)
      return;
    entry = probe_queue.pop_front();
    probe_windows++;
    telling = (entry[127:0] != entry[255:128] || entry[255:128] != entry[383:256]);
    if (!telling)
      return;
    probe_telling++;
    seen = 0;
    for (int size = 0; size < SIZES; size++) begin
      if (word == entry[128 * size +: 128]) begin
        probe_matches[size]++;
        seen = size_entries(size);
      end
    end
    if (seen != ENTRIES && !probe_named) begin
      probe_named = 1'b1;
      fail($sformatf("the output matches a phasor table of %0s entries, the bench is built for %0d (TB_PHASOR_ENTRIES)",
                     (seen == 0) ? "no known number of" : $sformatf("%0d", seen), ENTRIES));
    end
  endfunction

  function automatic void sb_frame_end(input longint edge_);
    bit commit;
    commit = 1'b0;
    if (sb_commit_pending && sb_commit_edge <= edge_) begin
      commit            = 1'b1;
      sb_commit_pending = 1'b0;
      if (sb_count < 7)
        sb_commit_lag[sb_count + 1]++;
      for (int j = 0; j < PAIRS; j++)
        sb_apply_words[j] = sb_commit_words[j];
    end
    sb_sequence(edge_);
    sb_start_window(edge_, commit);
  endfunction

  function automatic void sb_clock(input longint edge_, input bit valid, input int tag, input logic [23:0] sample);
    if (sb_loading && edge_ >= sb_commit_edge)
      sb_loading = 1'b0;
    if (!valid)
      return;
    if (!sb_synced) begin
      if (tag != 0)
        return;
      sb_synced = 1'b1;
    end
    sb_newest[tag]    = sample;
    sb_newest_ok[tag] = 1'b1;
    if (tag != 7)
      return;
    if (sb_any_end && edge_ - sb_last_end < FRAME_SPACING) begin
      sb_top_status[1] = 1'b1;
      for (int k = 0; k < SLICES; k++)
        sb_slice_status[k][0] = 1'b1;
      return;
    end
    sb_any_end  = 1'b1;
    sb_last_end = edge_;
    sb_frame_end(edge_);
  endfunction

  // OUT_SATURATED and PORT_SATURATED set by the lane loads due at this edge
  function automatic void sb_lane_edge(input longint edge_);
    while (sb_clip_edges.size() != 0 && sb_clip_edges[0] <= edge_) begin
      sb_top_status[2]                    = 1'b1;
      sb_top_status[3 + sb_clip_ports[0]] = 1'b1;
      void'(sb_clip_edges.pop_front());
      void'(sb_clip_ports.pop_front());
    end
  endfunction

  // OUT_SHIFT as the scaler takes it at an edge, two edges ahead of port 0's lane load
  function automatic int sb_shift_at(input longint edge_);
    if (sb_timed_edge >= 0 && sb_timed_control && sb_timed_edge < edge_)
      return int'(sb_timed_data[2:1]);
    return sb_out_shift;
  endfunction

  // A timed write of STATUS is taken ahead of the edge's events, which then win, and one of
  // CONTROL after the frame end of the same edge, which still sees the old value
  function automatic void sb_timed_take(input longint edge_, input bit control);
    if (sb_timed_edge != edge_ || sb_timed_control != control)
      return;
    if (control) begin
      sb_enable    = sb_timed_data[0];
      sb_out_shift = int'(sb_timed_data[2:1]);
      reg_control  = sb_timed_data & 64'h7;
    end else begin
      sb_top_status &= ~sb_timed_data[6:0];
    end
    sb_timed_edge = -1;
  endfunction

  // Core reset as the design sees it: edges 1 and 2 after release are still reset
  bit core_fell   = 1'b0;
  int core_high   = 0;
  bit out_armed   = 1'b0;
  int reset_edges = 0;

  always @(negedge rst_n)
    core_fell = 1'b1;

  always @(posedge clk) begin
    #(0.01);
    if (!rst_n || core_fell) begin
      core_fell = 1'b0;
      core_high = 0;
      sb_reset();
      reset_edges++;
    end else begin
      core_high++;
      sb_timed_take(cycle, 1'b0);
      if (core_high >= 3)
        sb_clock(cycle, in_valid, int'(in_tag), in_data);
      sb_timed_take(cycle, 1'b1);
      sb_lane_edge(cycle);
    end
    sb_note_all();
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int     out_seen               = 0;
  longint last_out_cycle [PORTS] = '{default: -1};
  int     largest_interval       = 0;
  bit     measure_interval       = 1'b0;

  always @(negedge clk) begin
    logic [127:0] want;
    logic [3:0]   want_valid;
    if (out_armed) begin
      want       = sb_last_out;
      want_valid = 4'h0;
      while (sb_out_queue.size() != 0 && longint'(sb_out_queue[0][159:128]) < cycle) begin
        fail($sformatf("model output for edge %0d was skipped", sb_out_queue[0][159:128]));
        void'(sb_out_queue.pop_front());
      end
      if (sb_out_queue.size() != 0 && longint'(sb_out_queue[0][159:128]) == cycle) begin
        want        = sb_out_queue[0][127:0];
        want_valid  = 4'hF;
        sb_last_out = want;
        void'(sb_out_queue.pop_front());
      end
      checks++;
      if (probe_active && out_valid != 0)
        probe_output(out_data);
      if (out_valid !== want_valid)
        fail($sformatf("out_valid %b, expected %b", out_valid, want_valid));
      else if (out_data !== want)
        fail($sformatf("out_data %h, expected %h", out_data, want));
      if (out_valid != 0) begin
        out_seen++;
        note_output(out_data);
      end
    end
  end

  // Arm the output checks once the reset at time zero has reached the outputs
  always @(posedge clk)
    if (reset_edges >= 3)
      out_armed <= 1'b1;

  // ==========================================================================
  // Workload vectors
  // ==========================================================================

  localparam int WORK_CYCLES  = 16384;
  localparam int WORK_OUTPUTS = 4096;

  logic [31:0]  work_config [0:63];
  logic [63:0]  work_profile [0:255];
  logic [31:0]  work_stimulus [0:WORK_CYCLES - 1];
  logic [159:0] work_expected [0:WORK_OUTPUTS - 1];
  logic [31:0]  work_status [0:0];
  bit           work_active = 1'b0;
  longint       work_origin = 0;
  int           work_next   = 0;
  int           work_agreed = 0;

  function automatic void expected_from_model(input longint edge_, input logic [127:0] word);
    if (!work_active)
      return;
    if (work_next >= int'(work_config[1])) begin
      fail("the scoreboard made more outputs than the model vectors hold");
      return;
    end
    if (edge_ - work_origin != longint'(work_expected[work_next][159:128]) ||
        word != work_expected[work_next][127:0])
      fail($sformatf("scoreboard and model vectors disagree at output %0d: edge %0d data %h, vectors edge %0d data %h",
                     work_next, edge_ - work_origin, word, work_expected[work_next][159:128],
                     work_expected[work_next][127:0]));
    else
      work_agreed++;
    work_next++;
  endfunction

  // Latency probes: an impulse on one stream in frame F shows on port p at frame F + d
  int     probe_count = 0;
  int     probe_frame [32];
  int     probe_stream [32];
  int     probe_port [32];
  int     probe_delay [32];
  int     probe_latency [32];
  bit     probe_done [32];

  function automatic void note_output(input logic [127:0] word);
    for (int p = 0; p < PORTS && measure_interval; p++) begin
      if (out_valid[p] && last_out_cycle[p] >= 0 && int'(cycle - last_out_cycle[p]) > largest_interval)
        largest_interval = int'(cycle - last_out_cycle[p]);
      if (out_valid[p])
        last_out_cycle[p] = cycle;
    end
    for (int i = 0; i < probe_count; i++) begin
      if (!probe_done[i] && probe_frame[i] < sb_window && cycle > sb_t7[probe_frame[i]] &&
          word[32 * probe_port[i] +: 32] != 0) begin
        probe_done[i]    = 1'b1;
        probe_latency[i] = int'(cycle - sb_t7[probe_frame[i]] + 1) - FRAME_SPACING * probe_delay[i];
      end
    end
  endfunction

  // ==========================================================================
  // Register ring driver and monitor
  // ==========================================================================

  localparam int K_ACCEPT = 0;
  localparam int K_REFUSE = 1;
  localparam int K_NOHIT  = 2;
  localparam int K_EITHER = 3;

  localparam int SLOTS    = 1024;
  localparam int NO_PKT   = 32'hFFFF_FFFF;

  typedef struct packed {
    logic [31:0] packet;
    logic [3:0]  index;
    logic        frame;
    logic [7:0]  data;
  } ring_byte_t;

  ring_byte_t  ring_queue [$];
  ring_byte_t  ring_driven;
  ring_byte_t  ring_sampled [64];
  bit          ring_ok [64];

  int          packet_count = 0;
  bit          pkt_write [SLOTS];
  int          pkt_node [SLOTS];
  logic [15:0] pkt_addr [SLOTS];
  logic [63:0] pkt_data [SLOTS];
  int          pkt_kind [SLOTS];
  logic [63:0] pkt_value [SLOTS];
  logic [63:0] pkt_mask [SLOTS];
  bit          pkt_done [SLOTS];
  bit          pkt_cut [SLOTS];
  bit          pkt_lost [SLOTS];
  bit          pkt_short [SLOTS];
  logic [7:0]  pkt_status [SLOTS];
  logic [63:0] pkt_result [SLOTS];
  longint      pkt_header_edge [SLOTS];
  longint      pkt_byte2_cycle [SLOTS];

  int          packets_checked = 0;
  bit          ring_armed      = 1'b0;

  always @(negedge ring_clk) begin
    ring_byte_t next;
    logic [31:0] word;
    if (ring_queue.size() != 0) begin
      next = ring_queue.pop_front();
    end else begin
      word = random_word();
      next = '{packet: NO_PKT, index: 4'd0, frame: 1'b0, data: word[7:0]};
    end
    ring_driven   <= next;
    ring_in_data  <= next.data;
    ring_in_frame <= next.frame;
  end

  // Ring reset as the top's nodes see it
  bit ring_fell = 1'b0;
  int ring_high = 0;

  always @(negedge ring_rst_n)
    ring_fell = 1'b1;

  always @(posedge ring_clk) begin
    longint edge_;
    int     slot;
    #(0.01);
    edge_ = ring_edge;
    if (!ring_rst_n || ring_fell) begin
      ring_fell = 1'b0;
      ring_high = 0;
    end else begin
      ring_high++;
    end
    ring_sampled[edge_ % 64] = ring_driven;
    ring_ok[edge_ % 64]      = (ring_high >= 3);
    if (ring_driven.packet != NO_PKT) begin
      slot = int'(ring_driven.packet % SLOTS);
      if (ring_driven.index == 0)
        pkt_header_edge[slot] = edge_;
      if (ring_driven.index == 2)
        pkt_byte2_cycle[slot] = cycle;
    end
    if (edge_ >= 3)
      ring_armed = 1'b1;
  end

  always @(negedge ring_clk) begin
    longint     edge_;
    longint     entry;
    bit         clean;
    ring_byte_t byte_in;
    int         slot;
    logic [8:0] want;
    logic [8:0] got;
    edge_ = ring_edge;
    entry = edge_ - 5;
    got   = {ring_out_frame, ring_out_data};
    if (ring_armed && entry >= 1) begin
      clean = 1'b1;
      for (longint e = entry; e <= edge_; e++)
        clean &= ring_ok[e % 64];
      byte_in = ring_sampled[entry % 64];
      want    = {byte_in.frame, byte_in.data};
      if (!clean)
        want = 9'h000;
      if (byte_in.packet == NO_PKT || !clean) begin
        if (got !== want)
          fail($sformatf("ring_out %h, expected %h", got, want));
        if (byte_in.packet != NO_PKT) begin
          slot = int'(byte_in.packet % SLOTS);
          if (byte_in.index == 0)
            pkt_lost[slot] = 1'b1;
          else
            pkt_cut[slot] = 1'b1;
          if (byte_in.index == 11)
            pkt_done[slot] = 1'b1;
        end
      end else begin
        slot = int'(byte_in.packet % SLOTS);
        if (byte_in.index <= 2 || pkt_lost[slot] || pkt_cut[slot] || pkt_short[slot]) begin
          if (got !== want)
            fail($sformatf("ring_out %h, expected %h (packet %0d byte %0d)", got, want, byte_in.packet, byte_in.index));
        end else if (byte_in.index <= 10) begin
          if (got[8] !== 1'b0)
            fail($sformatf("frame high on packet %0d byte %0d", byte_in.packet, byte_in.index));
          pkt_result[slot][8 * (10 - byte_in.index) +: 8] = got[7:0];
        end else begin
          if (got[8] !== 1'b0)
            fail($sformatf("frame high on packet %0d status byte", byte_in.packet));
          pkt_status[slot] = got[7:0];
          judge_packet(slot);
        end
        if (byte_in.index == 11)
          pkt_done[slot] = 1'b1;
      end
    end
  end

  function automatic void judge_packet(input int slot);
    bit          good;
    logic [7:0]  status;
    status = pkt_status[slot];
    packets_checked++;
    case (pkt_kind[slot])
      K_ACCEPT: good = (status == 8'h03);
      K_REFUSE: good = (status == 8'h02);
      K_NOHIT:  good = (status == 8'h00);
      default:  good = (status == 8'h02 || status == 8'h03);
    endcase
    if (!good)
      fail($sformatf("packet %0d (%s node %0d address %h) returned status %h, expected kind %0d",
                     slot, pkt_write[slot] ? "write" : "read", pkt_node[slot], pkt_addr[slot], status, pkt_kind[slot]));
    if (!pkt_write[slot] && status == 8'h03) begin
      if (((pkt_result[slot] ^ pkt_value[slot]) & pkt_mask[slot]) != 0)
        fail($sformatf("read of node %0d address %h returned %h, expected %h under mask %h",
                       pkt_node[slot], pkt_addr[slot], pkt_result[slot], pkt_value[slot], pkt_mask[slot]));
    end else if (pkt_result[slot] !== pkt_data[slot]) begin
      fail($sformatf("packet %0d data changed to %h from %h", slot, pkt_result[slot], pkt_data[slot]));
    end
  endfunction

  function automatic void ring_push_packet(input int id, input bit write, input int node, input logic [15:0] addr,
                                  input logic [63:0] data, input int length);
    logic [7:0] bytes [12];
    bytes[0] = {write, 3'(node), 4'b0};
    bytes[1] = addr[15:8];
    bytes[2] = addr[7:0];
    for (int i = 0; i < 8; i++)
      bytes[3 + i] = data[8 * (7 - i) +: 8];
    bytes[11] = 8'h00;
    for (int i = 0; i < length; i++)
      ring_queue.push_back('{packet: id, index: 4'(i), frame: (i == 0), data: bytes[i]});
  endfunction

  function automatic void ring_send(input bit write, input int node, input logic [15:0] addr, input logic [63:0] data,
                           input int kind, input logic [63:0] value, input logic [63:0] mask, output int id);
    int slot;
    id   = packet_count;
    slot = id % SLOTS;
    packet_count++;
    pkt_write[slot]       = write;
    pkt_node[slot]        = node;
    pkt_addr[slot]        = addr;
    pkt_data[slot]        = data;
    pkt_kind[slot]        = kind;
    pkt_value[slot]       = value;
    pkt_mask[slot]        = mask;
    pkt_done[slot]        = 1'b0;
    pkt_cut[slot]         = 1'b0;
    pkt_lost[slot]        = 1'b0;
    pkt_short[slot]       = 1'b0;
    pkt_status[slot]      = 8'hxx;
    pkt_result[slot]      = data;
    pkt_header_edge[slot] = -1;
    ring_push_packet(id, write, node, addr, data, 12);
  endfunction

  // A write cut short by the next header, so no node may perform it
  function automatic void ring_send_short(input int node, input logic [15:0] addr, input logic [63:0] data,
                                 input int length, output int id);
    ring_send(1'b1, node, addr, data, K_EITHER, '0, '0, id);
    void'(ring_queue.pop_back());
    repeat (11 - length)
      void'(ring_queue.pop_back());
    pkt_short[id % SLOTS] = 1'b1;
  endfunction

  task automatic serve_wait(input int id);
    int slot;
    slot = id % SLOTS;
    for (int i = 0; i < 4000 && !pkt_done[slot]; i++)
      @(negedge ring_clk);
    if (!pkt_done[slot])
      fail($sformatf("packet %0d never came back", id));
    #(0.1);
  endtask

  task automatic sync_ring();
    @(posedge ring_clk);
    #(0.1);
  endtask

  task automatic wait_ring_edge(input longint target);
    while (ring_edge < target) begin
      @(posedge ring_clk);
      #(0.1);
    end
  endtask

  task automatic wait_status_passed(input int id);
    while (pkt_header_edge[id % SLOTS] < 0) begin
      @(posedge ring_clk);
      #(0.1);
    end
    wait_ring_edge(pkt_header_edge[id % SLOTS] + 11);
  endtask

  task automatic ring_idle(input int count);
    while (ring_queue.size() != 0)
      @(posedge ring_clk);
    repeat (count) @(posedge ring_clk);
    #(0.1);
  endtask

  // Ring requests, served one at a time so that Verilator keeps one copy of the ring code
  localparam int OP_SEND   = 1;
  localparam int OP_SHORT  = 2;
  localparam int OP_WAIT   = 3;
  localparam int OP_ACCESS = 4;
  localparam int OP_MIRROR = 5;

  int          op_code     = 0;
  bit          op_lock     = 1'b0;
  bit          op_write    = 1'b0;
  int          op_node     = 0;
  logic [15:0] op_addr     = '0;
  logic [63:0] op_data     = '0;
  int          op_kind     = 0;
  logic [63:0] op_value    = '0;
  logic [63:0] op_mask     = '0;
  int          op_which    = 0;
  int          op_id       = 0;
  bit          op_accepted = 1'b0;
  logic [7:0]  op_status   = '0;
  logic [63:0] op_result   = '0;

  task automatic ring_op(input int code, input bit write, input int node, input logic [15:0] addr,
                         input logic [63:0] data, input int kind, input logic [63:0] value,
                         input logic [63:0] mask, input int which, input int id);
    while (op_lock)
      wait (!op_lock);
    op_lock  = 1'b1;
    op_write = write;
    op_node  = node;
    op_addr  = addr;
    op_data  = data;
    op_kind  = kind;
    op_value = value;
    op_mask  = mask;
    op_which = which;
    op_id    = id;
    op_code  = code;
    wait (op_code == 0);
    op_lock  = 1'b0;
  endtask

  task automatic serve_result(input int id);
    int slot;
    slot        = id % SLOTS;
    op_id       = id;
    op_status   = pkt_status[slot];
    op_result   = pkt_result[slot];
    op_accepted = !pkt_cut[slot] && !pkt_lost[slot] && pkt_status[slot] == 8'h03;
  endtask

  task automatic serve_mirror();
    longint from_cycle;
    int     id;
    from_cycle = cycle - MIRROR_LAG;
    ring_send(1'b0, op_node, op_addr, 64'(random_word()), op_kind, '0, '0, id);
    serve_wait(id);
    serve_result(id);
    if (op_accepted && !value_seen(op_which, op_result, op_mask, from_cycle, pkt_byte2_cycle[id % SLOTS]))
      fail($sformatf("node %0d register %h read %h, which it did not hold lately", op_node, op_addr, op_result));
  endtask

  // A request that takes no time still lasts 1 ps, because hundreds of hand-offs in one
  // time step exceed Verilator's convergence limit.
  initial begin : ring_server
    int id;
    forever begin
      wait (op_code != 0);
      case (op_code)
        OP_SEND: begin
          ring_send(op_write, op_node, op_addr, op_data, op_kind, op_value, op_mask, id);
          op_id = id;
          #(0.001);
        end
        OP_SHORT: begin
          ring_send_short(op_node, op_addr, op_data, op_kind, id);
          op_id = id;
          #(0.001);
        end
        OP_WAIT: begin
          serve_wait(op_id);
          serve_result(op_id);
        end
        OP_ACCESS: begin
          ring_send(op_write, op_node, op_addr, op_data, op_kind, op_value, op_mask, id);
          serve_wait(id);
          serve_result(id);
        end
        default: begin
          serve_mirror();
        end
      endcase
      op_code = 0;
    end
  end

  // Client side of the ring
  task automatic send_packet(input bit write, input int node, input logic [15:0] addr, input logic [63:0] data,
                             input int kind, input logic [63:0] value, input logic [63:0] mask, output int id);
    ring_op(OP_SEND, write, node, addr, data, kind, value, mask, 0, 0);
    id = op_id;
  endtask

  task automatic send_short(input int node, input logic [15:0] addr, input logic [63:0] data, input int length);
    ring_op(OP_SHORT, 1'b1, node, addr, data, length, '0, '0, 0, 0);
  endtask

  task automatic wait_packet(input int id);
    ring_op(OP_WAIT, 1'b0, 0, '0, '0, 0, '0, '0, 0, id);
  endtask

  task automatic write_reg(input int node, input logic [15:0] addr, input logic [63:0] data, input int kind);
    ring_op(OP_ACCESS, 1'b1, node, addr, data, kind, '0, '0, 0, 0);
  endtask

  task automatic read_reg(input int node, input logic [15:0] addr, input logic [63:0] value,
                          input logic [63:0] mask, input int kind);
    ring_op(OP_ACCESS, 1'b0, node, addr, 64'h0123_4567_89AB_CDEF ^ 64'(random_word()), kind, value, mask, 0, 0);
  endtask

  // Read of a mirrored register, matched against the values it held lately
  task automatic read_mirror(input int node, input logic [15:0] addr, input int which, input logic [63:0] mask,
                             input int kind);
    ring_op(OP_MIRROR, 1'b0, node, addr, '0, kind, '0, mask, which, 0);
  endtask

  task automatic check_mirror(input int node, input logic [15:0] addr, input int which, input logic [63:0] mask);
    read_mirror(node, addr, which, mask, K_ACCEPT);
  endtask

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  localparam logic [15:0] A_ID       = 16'h0000;
  localparam logic [15:0] A_CONTROL  = 16'h0001;
  localparam logic [15:0] A_STEP     = 16'h0002;
  localparam logic [15:0] A_LOADED   = 16'h0003;
  localparam logic [15:0] A_SEQ      = 16'h0004;
  localparam logic [15:0] A_STATUS   = 16'h0005;
  localparam logic [15:0] A_PROFILE0 = 16'h0100;
  localparam logic [15:0] A_PROFILE1 = 16'h0200;
  localparam logic [15:0] A_SLICE_ST = 16'h0001;

  localparam logic [63:0] TOP_ID   = 64'h0000_0000_4341_4531;
  localparam logic [63:0] SLICE_ID = 64'h0000_0000_534C_0000;
  localparam logic [63:0] ALL      = '1;

  // Defined bits of the top's STATUS
  localparam logic [63:0] TOP_STATUS_BITS = 64'h7F;

  function automatic logic [63:0] control_word(input bit enable, input int shift);
    return 64'(enable) | (64'(shift) << 1);
  endfunction

  // The model takes a core register write once its packet is back, which is up to
  // 30 clk cycles late, so no frame end may fall in between.
  task automatic set_control(input bit enable, input int shift);
    write_reg(0, A_CONTROL, control_word(enable, shift), K_ACCEPT);
    sb_enable    = enable;
    sb_out_shift = shift;
    reg_control  = control_word(enable, shift);
  endtask

  task automatic set_step_frames(input int frames);
    write_reg(0, A_STEP, 64'(frames), K_ACCEPT);
    sb_step_frames = frames;
    reg_step       = 64'(frames);
  endtask

  task automatic write_profile(input int sram, input int word, input logic [63:0] value, input int kind);
    write_reg(0, ((sram == 0) ? A_PROFILE0 : A_PROFILE1) + 16'(word), value, kind);
    if (op_status == 8'h03)
      sb_sram[sram][word] = value;
  endtask

  // Back-to-back profile writes, each checked as it returns
  task automatic load_words(input int sram, input int first, input int count, input logic [63:0] words [256]);
    int ids [$];
    int id;
    for (int w = first; w < first + count; w++) begin
      send_packet(1'b1, 0, ((sram == 0) ? A_PROFILE0 : A_PROFILE1) + 16'(w), words[w], K_ACCEPT, '0, '0, id);
      ids.push_back(id);
    end
    for (int i = 0; i < count; i++) begin
      wait_packet(ids[i]);
      if (op_status == 8'h03)
        sb_sram[sram][first + i] = words[first + i];
    end
  endtask

  // Flag set over the ring; the core must not meet a frame end before it is recorded
  task automatic set_flag(input int sram, input int kind);
    write_reg(0, A_LOADED, 64'(1 << sram), kind);
    if (op_status == 8'h03) begin
      ring_flags[sram] = 1'b1;
      sb_set_loaded(sram, 1'b1);
    end
  endtask

  task automatic check_loaded();
    read_reg(0, A_LOADED, 64'(ring_flags), ALL, K_ACCEPT);
  endtask

  task automatic check_ids();
    read_reg(0, A_ID, TOP_ID, ALL, K_ACCEPT);
    for (int k = 0; k < SLICES; k++)
      read_reg(k + 1, A_ID, SLICE_ID + 64'(k), ALL, K_ACCEPT);
  endtask

  task automatic check_status_all();
    check_mirror(0, A_STATUS, H_TOP, TOP_STATUS_BITS);
    for (int k = 0; k < SLICES; k++)
      check_mirror(k + 1, A_SLICE_ST, H_SLICE + k, 64'hF);
  endtask

  // Clear every sticky bit with the stream idle, then read them back exactly
  task automatic clear_status_all();
    write_reg(0, A_STATUS, TOP_STATUS_BITS, K_ACCEPT);
    sb_top_status = '0;
    for (int k = 0; k < SLICES; k++) begin
      write_reg(k + 1, A_SLICE_ST, 64'hF, K_ACCEPT);
      sb_slice_status[k] = '0;
    end
    ring_idle(12);
    read_reg(0, A_STATUS, 64'h0, TOP_STATUS_BITS, K_ACCEPT);
    for (int k = 0; k < SLICES; k++)
      read_reg(k + 1, A_SLICE_ST, 64'h0, 64'hF, K_ACCEPT);
  endtask

  task automatic check_seq_status();
    check_mirror(0, A_SEQ, H_SEQ, sb_seq_mask());
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Keep reset edges off the clock edges so the bench and the design agree on the first edge
  task automatic clear_of_edges();
    real clk_phase;
    real ring_phase;
    for (int i = 0; i < 8; i++) begin
      clk_phase  = $realtime - clk_rise;
      ring_phase = $realtime - ring_rise;
      if (clk_phase > 0.4 && clk_phase < 2.0 * clk_half - 0.4 &&
          ring_phase > 0.4 && ring_phase < 2.0 * ring_half - 0.4)
        break;
      #(0.5);
    end
  endtask

  task automatic core_reset_on();
    clear_of_edges();
    rst_n = 1'b0;
  endtask

  task automatic core_reset_off();
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_on();
    clear_of_edges();
    ring_rst_n = 1'b0;
    ring_flags = '0;
    sb_set_loaded(0, 1'b0);
    sb_set_loaded(1, 1'b0);
  endtask

  task automatic ring_reset_off();
    clear_of_edges();
    ring_rst_n = 1'b1;
  endtask

  task automatic bring_up();
    #(RESET_MINIMUM + 30.0);
    sync_ring();
    ring_reset_off();
    sync_clk();
    core_reset_off();
    ring_idle(20);
    sb_loaded[0] = 1'b0;
    sb_loaded[1] = 1'b0;
  endtask

  // Host traffic beside a test, stopped by clearing background
  bit background      = 1'b0;
  bit background_busy = 1'b0;

  // ==========================================================================
  // Profiles
  // ==========================================================================

  logic [63:0] profile [256];

  function automatic logic [63:0] random_profile_word(input int max_delay, input bit ramps);
    int delay;
    int rate;
    delay = random_range(0, max_delay * 16384 + 16383);
    rate  = ramps ? random_range(-300, 300) : 0;
    if (delay + 8 * 64 * rate < 0)
      rate = -rate;
    return profile_word(delay, rate, random_range(0, 65535), random_range(1, 1023));
  endfunction

  function automatic void random_profile(input int max_delay, input bit ramps);
    for (int w = 0; w < 256; w++)
      profile[w] = random_profile_word(max_delay, ramps);
  endfunction

  // ==========================================================================
  // Model vectors
  // ==========================================================================

  // Vectors written by the model, loaded into SRAM 0 and played from the first frame end
  task automatic load_case(input string name);
    $readmemh({"tests/cases/", name, "_config.hex"}, work_config);
    $readmemh({"tests/cases/", name, "_profile.hex"}, work_profile);
    $readmemh({"tests/cases/", name, "_stimulus.hex"}, work_stimulus);
    $readmemh($sformatf("tests/cases/%s_expected_%0d.hex", name, ENTRIES), work_expected);
    $readmemh($sformatf("tests/cases/%s_status_%0d.hex", name, ENTRIES), work_status);
    probe_count = int'(work_config[11]);
    for (int i = 0; i < probe_count; i++) begin
      probe_frame[i]  = int'(work_config[12 + i][31:16]);
      probe_stream[i] = int'(work_config[12 + i][15:12]);
      probe_port[i]   = int'(work_config[12 + i][11:8]);
      probe_delay[i]  = int'(work_config[12 + i][7:0]);
      probe_done[i]   = 1'b0;
    end
  endtask

  task automatic configure_case();
    set_step_frames(int'(work_config[2]));
    for (int w = 0; w < int'(work_config[10]); w++)
      profile[w] = work_profile[w];
    load_words(0, 0, int'(work_config[10]), profile);
    set_flag(0, K_ACCEPT);
    set_control(1'b1, int'(work_config[3]));
    check_loaded();
    check_seq_status();
    ring_idle(4);
  endtask

  task automatic start_case();
    sync_clk();
    for (int i = 0; i < int'(work_config[0]); i++)
      stream.queue.push_back(work_stimulus[i]);
    work_origin = next_stream_edge() - longint'(stream.queue.size()) - 1;
    work_next   = 0;
    work_active = 1'b1;
  endtask

  // Every output made and the sticky state as the model left it
  task automatic finish_case();
    if (work_next != int'(work_config[1]))
      fail($sformatf("the scoreboard made %0d of %0d outputs", work_next, work_config[1]));
    ring_idle(30);
    if (sb_top_status[6:2] != work_status[0][6:2])
      fail($sformatf("STATUS bits 6:2 are %b in the scoreboard and %b in the model", sb_top_status[6:2],
                     work_status[0][6:2]));
    read_reg(0, A_STATUS, 64'(work_status[0]) & TOP_STATUS_BITS, TOP_STATUS_BITS, K_ACCEPT);
    for (int k = 0; k < SLICES; k++)
      read_reg(k + 1, A_SLICE_ST, 64'(work_config[5 + k]), 64'hF, K_ACCEPT);
    read_reg(0, A_SEQ, 64'(work_config[9]), sb_seq_mask(), K_ACCEPT);
    work_active = 1'b0;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int     latency_max;
    int     latency_min;
    longint start;

    // Configuration over the ring
    load_case("workload");
    bring_up();
    check_ids();
    configure_case();

    // Sustained stream from the vectors, with host traffic beside it
    start_case();
    measure_interval = 1'b1;
    start            = cycle;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    background = 1'b1;
    fork
      begin
        int w;
        w               = 0;
        background_busy = 1'b1;
        while (background) begin
          check_seq_status();
          check_status_all();
          read_reg(random_range(0, 4), A_ID, 64'h0, 64'h0, K_ACCEPT);
          for (int i = 0; i < 8 && background; i++) begin
            write_profile(1, w % 256, random_profile_word(1023, 1'b1), K_ACCEPT);
            w++;
          end
          sync_ring();
        end
        background_busy = 1'b0;
      end
    join_none

    wait_stream_empty();
    background = 1'b0;
    wait (!background_busy);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    drain();
    measure_interval = 1'b0;
    finish_case();

    // SRAM 0 came back to the host
    check_loaded();
    write_profile(0, 0, profile[0], K_ACCEPT);

    // Figures
    latency_max = 0;
    latency_min = 1 << 30;
    for (int i = 0; i < probe_count; i++) begin
      if (!probe_done[i])
        fail($sformatf("impulse of stream %0d never reached port %0d", probe_stream[i], probe_port[i]));
      if (probe_latency[i] > latency_max)
        latency_max = probe_latency[i];
      if (probe_latency[i] < latency_min)
        latency_min = probe_latency[i];
    end
    $display("FIGURE output_interval_cycles %0d", largest_interval);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("workload: %0d cycles, %0d outputs agree with the model vectors, latency %0d to %0d, interval %0d",
             cycle - start, work_agreed, latency_min, latency_max, largest_interval);
  endtask

  // ==========================================================================
  // Test: commit timing and delay ramps
  // ==========================================================================

  task automatic test_commit();
    longint step_start;
    longint commit_edge;
    longint target;
    int     offset;
    int     step;

    bring_up();
    set_step_frames(8);
    for (int sram = 0; sram < 2; sram++) begin
      for (int w = 0; w < 256; w++) begin
        int delay;
        int rate;
        delay = random_range(0, 12 * 16384);
        rate  = random_range(-1200, 1200);
        if ((w % 4) == 0) begin
          delay = random_range(2, 9) * 16384 - random_range(1, 600);
          rate  = random_range(200, 900);
        end
        if (delay + 16 * rate < 0)
          rate = -rate;
        profile[w] = profile_word(delay, rate, random_range(0, 65535), random_range(64, 1023));
      end
      load_words(sram, 0, 256, profile);
      set_flag(sram, K_ACCEPT);
    end
    set_control(1'b1, 1);

    // Sixteen steps, the fourth frame end of each placed from 11 edges before its commit to 4 after
    sync_clk();
    step_start = next_stream_edge() + 10;
    for (step = 0; step < 16; step++) begin
      offset      = step - 11;
      commit_edge = step_start + COMMIT_OFFSET;
      push_frame_at(step_start, 1'b0);
      push_frame_at(step_start + 8, step[0]);
      push_frame_at(step_start + 16, 1'b0);
      target = commit_edge + offset;
      push_frame_at(target, step[1]);
      for (int f = 4; f < 8; f++) begin
        target = target + 8 + ((step % 3 == 2) ? random_range(0, 5) : 0);
        push_frame_at(target, step[2]);
      end
      step_start = target + 8 + ((step % 4 == 3) ? random_range(1, 9) : 0);
    end

    // Ramp across integers with the sequencer holding its last step
    for (int f = 0; f < 40; f++) begin
      if (f % 5 == 4)
        stream.idle(random_range(1, 20));
      stream.frame();
    end
    drain();

    if (sb_loads != 16 || sb_releases != 2 || sb_mode != HOLDING)
      fail($sformatf("sequencer model made %0d loads and %0d releases", sb_loads, sb_releases));
    if (sb_commit_lag[3] != 5 || sb_commit_lag[4] + sb_commit_lag[5] != 11)
      fail($sformatf("commits landed at frame ends %0d %0d %0d %0d %0d %0d %0d after their loads",
                     sb_commit_lag[1], sb_commit_lag[2], sb_commit_lag[3], sb_commit_lag[4],
                     sb_commit_lag[5], sb_commit_lag[6], sb_commit_lag[7]));
    ring_idle(20);
    check_loaded();
    check_seq_status();
    check_status_all();
    $display("commit: 16 commits swept from 11 edges early to 4 late, %0d outputs checked", out_seen);
  endtask

  // ==========================================================================
  // Test: irregular input
  // ==========================================================================

  task automatic test_irregular();
    int order [$];
    int tags [$];

    // The model's irregular vectors first
    load_case("irregular");
    bring_up();
    configure_case();
    start_case();
    drain();
    finish_case();
    clear_status_all();
    stream.frames(12);
    drain();
    check_status_all();

    // Tags out of order; samples after tag 7 belong to the next frame
    for (int f = 0; f < 12; f++) begin
      order = '{0, 1, 2, 3, 4, 5, 6, 7};
      stream.shuffle(order);
      stream.tags(order);
      stream.idle(8);
    end
    stream.frames(3);
    drain();
    check_status_all();
    clear_status_all();
    check_status_all();

    // One stream missing from a frame
    tags = '{0, 1, 2, 4, 5, 6, 7};
    stream.tags(tags);
    stream.frames(3);
    drain();
    check_status_all();
    clear_status_all();

    // Tag 7 less than 8 cycles after the last frame end
    tags = '{0, 1, 2, 3, 7, 4, 5, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7, 7};
    stream.tags(tags);
    stream.frames(3);
    tags = '{0, 1, 7, -4, 2, 3, 4, 5, 6, 7};
    stream.tags(tags);
    stream.frames(2);
    drain();
    check_status_all();

    // Clear one sticky bit and keep the other
    write_reg(1, A_SLICE_ST, 64'h2, K_ACCEPT);
    sb_slice_status[0][1] = 1'b0;
    check_status_all();
    clear_status_all();

    // Repeated tags and valid gaps
    tags = '{0, 1, 1, 2, 3, -3, 3, 4, 5, 6, -1, 6, 7};
    stream.tags(tags);
    tags = '{0, -2, 1, 2, -5, 3, 4, 5, 5, 5, 6, -1, 7};
    stream.tags(tags);
    stream.frames(3);
    drain();
    check_status_all();

    // Random tags, valids and gaps
    for (int i = 0; i < 1500; i++) begin
      if (random_range(0, 5) == 0)
        stream.idle(random_range(1, 4));
      else
        stream.sample(random_range(0, 7), random_word());
    end
    stream.frames(4);
    drain();
    check_status_all();
    clear_status_all();
    check_status_all();
    $display("irregular: %0d model vectors agree, %0d windows and %0d outputs checked", work_agreed,
             sb_window, out_seen);
  endtask

  // ==========================================================================
  // Test: port accumulator, scaler and ramp clamps
  // ==========================================================================

  task automatic test_accumulator();
    bring_up();
    set_step_frames(4000);

    // Distinct gain per slot; one pair clamps at zero, one at the top
    for (int w = 0; w < 32; w++)
      profile[w] = profile_word(0, 0, 0, 1023 - 29 * w);
    profile[22] = profile_word(4096, -2048, 0, 700);
    profile[25] = profile_word(delay_code(1023.9), 1000, 0, 500);
    load_words(0, 0, 32, profile);
    set_flag(0, K_ACCEPT);

    for (int shift = 0; shift < 4; shift++) begin
      set_control(1'b1, shift);
      for (int f = 0; f < 24; f++) begin
        case (f % 6)
          0: stream.level_frame(2047, -2048);
          1: stream.level_frame(-2048, 2047);
          2: stream.level_frame(random_range(-2048, 2047), random_range(-2048, 2047));
          3: stream.frame();
          4: stream.level_frame(1 << (f % 11), -(1 << (f % 7)));
          default: stream.frame();
        endcase
      end
      drain();
    end
    check_status_all();
    $display("accumulator: %0d outputs over shifts 0 to 3, slice status %b %b %b %b",
             out_seen, sb_slice_status[0], sb_slice_status[1], sb_slice_status[2], sb_slice_status[3]);
  endtask

  // ==========================================================================
  // Test: profile SRAM handover and ring rules
  // ==========================================================================

  task automatic test_handover();
    int  id;
    int  first;

    bring_up();

    // Ring node rules
    check_ids();
    for (int node = 5; node < 8; node++)
      read_reg(node, A_ID, '0, '0, K_NOHIT);
    write_reg(6, A_CONTROL, 64'h7, K_NOHIT);
    read_reg(0, 16'h0006, '0, '0, K_REFUSE);
    read_reg(0, 16'h00FF, '0, '0, K_REFUSE);
    read_reg(0, 16'h0300, '0, '0, K_REFUSE);
    read_reg(2, 16'h0002, '0, '0, K_REFUSE);
    read_reg(0, A_PROFILE0 + 16'd3, '0, '0, K_REFUSE);
    read_reg(0, A_PROFILE1 + 16'd200, '0, '0, K_REFUSE);
    write_reg(0, A_ID, 64'h55, K_ACCEPT);
    write_reg(3, A_ID, 64'h55, K_ACCEPT);
    write_reg(0, A_LOADED, 64'hC, K_ACCEPT);
    write_reg(0, A_LOADED, 64'h0, K_ACCEPT);
    write_reg(0, A_SEQ, 64'h3F, K_ACCEPT);
    check_ids();
    check_loaded();
    ring_idle(12);
    check_seq_status();

    // Read after write at the stated spacing of 12 ring cycles
    send_packet(1'b1, 0, A_STEP, 64'h0ABC, K_ACCEPT, '0, '0, id);
    ring_idle(11);
    send_packet(1'b0, 0, A_STEP, 64'h1111, K_ACCEPT, 64'h0ABC, ALL, first);
    wait_packet(first);
    sb_step_frames = 16'h0ABC;
    reg_step       = 64'h0ABC;

    // Two core writes back to back, then a write cut short by the next header
    send_packet(1'b1, 0, A_STEP, 64'h0005, K_ACCEPT, '0, '0, id);
    send_packet(1'b1, 0, A_CONTROL, 64'h2, K_ACCEPT, '0, '0, first);
    wait_packet(first);
    send_short(0, A_STEP, 64'h7777, 7);
    send_short(2, A_SLICE_ST, 64'hF, 11);
    send_packet(1'b0, 0, A_ID, '0, K_ACCEPT, TOP_ID, ALL, first);
    wait_packet(first);
    ring_idle(12);
    read_reg(0, A_STEP, 64'h5, 64'hFFFF, K_ACCEPT);
    read_reg(0, A_CONTROL, 64'h2, 64'h7, K_ACCEPT);
    sb_step_frames = 5;
    reg_step       = 64'h5;
    reg_control    = 64'h2;
    sb_out_shift   = 1;

    // SRAM 0 with all eight steps, STEP_FRAMES 5 acting as 8
    random_profile(40, 1'b1);
    load_words(0, 0, 256, profile);
    set_flag(0, K_ACCEPT);
    write_profile(0, 17, 64'h1, K_REFUSE);
    write_profile(0, 255, 64'h1, K_REFUSE);
    check_loaded();
    set_control(1'b1, 1);
    check_seq_status();

    // Eight steps, then the sequencer holds the last one
    for (int step = 0; step < 8; step++) begin
      stream.frames(4);
      wait_stream_empty();
      check_seq_status();
      stream.frames(4);
    end
    stream.frames(20);
    drain();
    ring_idle(30);
    if (sb_mode != HOLDING || sb_releases != 1)
      fail("sequencer model did not release SRAM 0");
    check_seq_status();
    ring_flags[0] = 1'b0;
    check_loaded();

    // SRAM 1 takes over at the first frame end after its flag is set
    random_profile(60, 1'b1);
    load_words(1, 0, 32, profile);
    write_profile(0, 3, 64'h1234, K_ACCEPT);
    set_flag(1, K_ACCEPT);
    check_loaded();
    stream.frames(1);
    drain();
    if (sb_mode != PLAYING || sb_seq_sram != 1)
      fail("sequencer model did not start SRAM 1");
    write_profile(1, 40, 64'h1, K_REFUSE);

    // Clearing SEQ_ENABLE stops at the step boundary, and enabling again replays step 0
    set_control(1'b0, 1);
    stream.frames(12);
    drain();
    ring_idle(30);
    check_seq_status();
    check_loaded();
    set_control(1'b1, 2);
    stream.frames(1);
    drain();
    set_control(1'b0, 2);
    stream.frames(14);
    drain();
    ring_idle(30);
    check_seq_status();
    if (sb_loads != 10)
      fail($sformatf("sequencer model made %0d loads", sb_loads));

    // With the core clock slowed, a write is still in flight when the next packet arrives
    clk_half = period_ns * 12.0;
    wait_cycles(2);
    send_packet(1'b1, 0, A_PROFILE0 + 16'd9, 64'h9, K_ACCEPT, '0, '0, id);
    send_packet(1'b1, 0, A_LOADED, 64'h1, K_REFUSE, '0, '0, first);
    wait_packet(first);
    ring_idle(60);
    send_packet(1'b1, 0, A_STEP, 64'h9, K_ACCEPT, '0, '0, id);
    send_packet(1'b1, 0, A_STEP, 64'hA, K_REFUSE, '0, '0, first);
    wait_packet(first);
    check_loaded();
    ring_idle(60);

    // Writes of ring registers start no transfer, so the next core write is still taken
    send_packet(1'b1, 0, A_ID, 64'h5, K_ACCEPT, '0, '0, id);
    send_packet(1'b1, 0, A_STEP, 64'h9, K_ACCEPT, '0, '0, first);
    wait_packet(first);
    ring_idle(60);
    send_packet(1'b1, 0, A_LOADED, 64'h0, K_ACCEPT, '0, '0, id);
    send_packet(1'b1, 0, A_STEP, 64'h9, K_ACCEPT, '0, '0, first);
    wait_packet(first);
    ring_idle(60);
    clk_half = period_ns / 2.0;
    wait_cycles(4);
    sb_sram[0][9]  = 64'h9;
    sb_step_frames = 9;
    reg_step       = 64'h9;
    ring_idle(12);
    read_reg(0, A_STEP, 64'h9, 64'hFFFF, K_ACCEPT);
    set_flag(0, K_ACCEPT);
    check_loaded();
    check_status_all();
    $display("handover: %0d loads, %0d releases, %0d outputs and %0d packets checked",
             sb_loads, sb_releases, out_seen, packets_checked);
  endtask

  // ==========================================================================
  // Test: resets in traffic
  // ==========================================================================

  // Host reads that any reset may meet; a core register may then be refused
  task automatic background_reads();
    background_busy = 1'b1;
    while (background) begin
      sync_ring();
      case (random_range(0, 5))
        0:       read_reg(random_range(0, 4), A_ID, '0, '0, K_EITHER);
        1:       read_mirror(0, A_CONTROL, H_CONTROL, 64'h7, K_EITHER);
        2:       read_mirror(0, A_STEP, H_STEP, 64'hFFFF, K_EITHER);
        3:       read_mirror(0, A_SEQ, H_SEQ, 64'h0, K_EITHER);
        4:       read_mirror(random_range(1, 4), A_SLICE_ST, H_SLICE, 64'h0, K_EITHER);
        default: read_mirror(0, A_LOADED, H_LOADED, 64'h0, K_EITHER);
      endcase
    end
    background_busy = 1'b0;
  endtask

  // The sequencer plays step 0 once and stops at its boundary
  task automatic play_step_once(input int shift);
    wait_stream_empty();
    set_control(1'b1, shift);
    stream.frames(1);
    wait_stream_empty();
    set_control(1'b0, shift);
  endtask

  // Input right after a core reset: edges 1 and 2 ignored, then nothing before tag 0
  function automatic void push_after_reset(input bit complete);
    int tags [$];
    stream.queue.delete();
    tags = '{6, 0, 1, 2, 3, 4, 5, 7, 0, 1, 2, 3, 4, -2, 6, 7, 0, 1, 2, 2, 3, 4, 5, 6, 7};
    if (complete)
      tags[13] = 5;
    stream.tags(tags);
  endfunction

  // Packets still queued when a reset came are dropped unsent
  function automatic void ring_flush();
    foreach (ring_queue[i]) begin
      if (ring_queue[i].packet != NO_PKT) begin
        pkt_cut[ring_queue[i].packet % SLOTS]  = 1'b1;
        pkt_done[ring_queue[i].packet % SLOTS] = 1'b1;
      end
    end
    ring_queue.delete();
  endfunction

  task automatic test_resets();
    int  id;
    real start_delay;

    bring_up();
    set_step_frames(8);
    for (int w = 0; w < 32; w++)
      profile[w] = profile_word(random_range(0, 30 * 16384), random_range(-100, 100),
                                random_range(0, 65535), random_range(100, 1023));
    profile[5] = profile_word(100, -500, 0, 600);
    load_words(0, 0, 32, profile);
    set_flag(0, K_ACCEPT);
    play_step_once(1);
    stream.frames(10);
    stream.tags('{0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 7, 2, 3, 4, 5, 6, 7});
    stream.frames(20);
    background = 1'b1;
    fork
      background_reads();
    join_none

    // Core reset alone at its minimum length, ending in mid-frame
    wait_cycles(random_range(80, 180));
    core_reset_on();
    #(RESET_MINIMUM);
    sync_clk();
    core_reset_off();
    push_after_reset(1'b0);
    stream.frames(6);
    drain();
    read_reg(0, A_CONTROL, 64'h0, 64'h7, K_ACCEPT);
    check_status_all();
    play_step_once(2);
    stream.frames(40);
    wait_cycles(random_range(100, 250));

    // Ring reset alone at its minimum length, stream still running
    ring_reset_on();
    #(RESET_MINIMUM);
    sync_ring();
    ring_reset_off();
    stream.frames(20);
    wait_cycles(random_range(30, 100));
    background = 1'b0;
    wait (!background_busy);

    // Both resets together, in the middle of packets and frames
    for (int i = 0; i < 4; i++)
      send_packet(1'b0, random_range(0, 4), A_ID, '0, K_EITHER, '0, '0, id);
    start_delay = real'(random_range(0, 1500)) / 10.0;
    #(start_delay);
    core_reset_on();
    ring_reset_on();
    #(RESET_MINIMUM);
    sync_ring();
    ring_reset_off();
    core_reset_off();
    ring_flush();
    push_after_reset(1'b1);
    stream.frames(10);

    // A header on ring edge 2 is lost, the one on edge 3 is taken
    ring_queue.push_back('{packet: NO_PKT, index: 4'd0, frame: 1'b0, data: 8'h96});
    send_short(0, A_CONTROL, 64'h7, 1);
    write_reg(0, A_STEP, 64'h33, K_ACCEPT);
    sb_step_frames = 16'h33;
    reg_step       = 64'h33;
    drain();
    ring_idle(30);
    check_loaded();
    check_status_all();
    read_reg(0, A_STEP, 64'h33, 64'hFFFF, K_ACCEPT);
    read_reg(0, A_CONTROL, 64'h0, 64'h7, K_ACCEPT);

    // Ring reset during a step load aborts it
    set_flag(0, K_ACCEPT);
    set_control(1'b1, 3);
    sync_clk();
    push_frame_at(next_stream_edge() + 20, 1'b0);
    wait_stream_empty();
    if (sb_mode != PLAYING)
      fail("sequencer model did not start the step");
    wait_cycles(2);
    ring_reset_on();
    #(RESET_MINIMUM);
    sync_ring();
    ring_reset_off();
    stream.frames(12);
    drain();
    ring_idle(30);
    if (sb_top_status[0] != 1'b1)
      fail("model saw no abort");
    check_mirror(0, A_STATUS, H_TOP, TOP_STATUS_BITS);
    check_seq_status();
    check_loaded();

    // A core reset clears LOAD_ABORTED
    core_reset_on();
    #(RESET_MINIMUM);
    sync_clk();
    core_reset_off();
    ring_idle(9);
    read_reg(0, A_STATUS, 64'h0, TOP_STATUS_BITS, K_ACCEPT);
    check_seq_status();
    $display("resets: seed %0d, %0d outputs and %0d packets checked", seed, out_seen, packets_checked);
  endtask

  // ==========================================================================
  // Test: resets against transfers between the clocks
  // ==========================================================================

  // Idle ring bytes ahead of a packet
  function automatic void ring_fill(input int count);
    logic [31:0] word;
    for (int i = 0; i < count; i++) begin
      word = random_word();
      ring_queue.push_back('{packet: NO_PKT, index: 4'd0, frame: 1'b0, data: word[7:0]});
    end
  endfunction

  // Tag 7 exactly spacing cycles after the last frame end: 7 drops the frame, 8 ends it
  function automatic void push_spaced_end(input int spacing);
    for (int tag = 0; tag < spacing - 1; tag++)
      stream.sample(tag, random_word());
    stream.sample(7, random_word());
  endfunction

  // Frame ends on both sides of the 8-cycle rule, right after a core reset and after a gap
  function automatic void push_boundary(input int lead, input int first, input int gap, input int second);
    stream.idle(lead);
    stream.frame();
    push_spaced_end(first);

    // A drop does not restart the count, so the next cycle is the 8th
    if (first < FRAME_SPACING)
      stream.sample(7, random_word());
    stream.idle(gap);
    stream.frame();
    push_spaced_end(second);
  endfunction

  task automatic test_crossings();
    int          id;
    int          write_id;
    int          node;
    int          fill;
    int          early_reads;
    bit          late;
    longint      released;
    real         rise;
    bit          early_accepted;
    logic [63:0] early_value;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [15:0] address;
    logic [63:0] dropped;

    bring_up();
    set_step_frames(16'h1234);
    stream.frames(4);

    // Core reset in every clk cycle of a write transfer and of the mirror refresh after it
    for (int offset = 0; offset < 72; offset++) begin
      new_value = 64'h100 + 64'(offset);
      sync_ring();
      send_packet(1'b1, 0, A_STEP, new_value, K_ACCEPT, '0, '0, write_id);
      wait_status_passed(write_id);
      wait_cycles(offset);
      stream.frames(2);
      core_reset_on();
      #(RESET_MINIMUM);
      sync_ring();
      core_reset_off();
      if (offset % 2 == 0) begin
        send_packet(1'b1, 0, A_STEP, 64'h200 + 64'(offset), K_ACCEPT, '0, '0, id);
        wait_packet(write_id);
        wait_packet(id);
        ring_idle(12);
        read_reg(0, A_STEP, 64'h200 + 64'(offset), 64'hFFFF, K_ACCEPT);
        sb_step_frames = 16'h200 + offset;
        reg_step       = 64'h200 + 64'(offset);
      end else begin

        // The mirror may refuse early reads, but must never return the value from before the reset
        ring_idle((offset / 2) % 8);
        send_packet(1'b0, 0, A_STEP, '0, K_EITHER, 64'h8, 64'hFFFF, id);
        wait_packet(write_id);
        wait_packet(id);
        read_reg(0, A_STEP, 64'h8, 64'hFFFF, K_ACCEPT);
      end
      drain();
    end

    // Ring reset in every clk cycle of a write transfer
    old_value = 64'h0808;
    set_step_frames(int'(old_value));
    for (int offset = 0; offset < 72; offset++) begin
      new_value = ~old_value & 64'hFFFF;
      sync_ring();
      send_packet(1'b1, 0, A_STEP, new_value, K_ACCEPT, '0, '0, write_id);
      wait_status_passed(write_id);
      wait_cycles(offset);
      stream.frames(1);
      ring_reset_on();
      #(RESET_MINIMUM);
      sync_ring();
      ring_reset_off();
      released = ring_edge + 1;

      // Edges 1 and 2 after the release are lost, edge 3 is the first one taken
      if (offset % 4 == 0) begin
        ring_queue.push_back('{packet: NO_PKT, index: 4'd0, frame: 1'b0, data: 8'h5A});
        send_packet(1'b1, 0, A_STEP, 64'hDEAD, K_EITHER, '0, '0, id);
      end else begin
        ring_queue.push_back('{packet: NO_PKT, index: 4'd0, frame: 1'b0, data: 8'hA5});
        ring_queue.push_back('{packet: NO_PKT, index: 4'd0, frame: 1'b0, data: 8'h3C});
      end
      if (offset % 2 == 0) begin
        send_packet(1'b0, 0, A_ID, '0, K_ACCEPT, TOP_ID, ALL, id);
      end else begin
        send_packet(1'b1, 0, A_STEP, 64'h300 + 64'(offset), K_ACCEPT, '0, '0, id);
        new_value = 64'h300 + 64'(offset);
      end
      wait_packet(write_id);
      wait_packet(id);
      ring_idle(offset % 14);
      read_reg(0, A_STEP, '0, '0, K_EITHER);
      early_accepted = op_accepted;
      early_value    = op_result;
      wait_ring_edge(released + 12);
      read_reg(0, A_STEP, '0, '0, K_ACCEPT);

      // The first mirror word after a ring reset may predate it, so an early read must be refused
      if (early_accepted && early_value[15:0] != op_result[15:0])
        fail($sformatf("STEP_FRAMES read %h early after the ring reset and %h later", early_value[15:0],
                       op_result[15:0]));
      if (offset % 2 == 1 && op_result[15:0] != new_value[15:0])
        fail($sformatf("STEP_FRAMES reads %h after the write of %h", op_result[15:0], new_value[15:0]));
      if (offset % 2 == 0 && op_result[15:0] != new_value[15:0] && op_result[15:0] != old_value[15:0])
        fail($sformatf("STEP_FRAMES reads %h, neither %h nor %h", op_result[15:0], old_value[15:0], new_value[15:0]));
      old_value      = op_result & 64'hFFFF;
      sb_step_frames = int'(old_value);
      reg_step       = old_value;
      drain();
    end

    // A core register written during a core reset is refused and keeps its reset value
    set_control(1'b1, 3);
    ring_idle(12);
    core_reset_on();
    ring_idle(6);
    write_reg(0, A_CONTROL, 64'h5, K_REFUSE);
    write_reg(0, A_STEP, 64'h77, K_REFUSE);
    write_reg(3, A_SLICE_ST, 64'hF, K_REFUSE);
    write_reg(0, A_PROFILE0 + 16'd1, 64'h1, K_REFUSE);
    read_reg(0, A_CONTROL, '0, '0, K_REFUSE);
    read_reg(4, A_SLICE_ST, '0, '0, K_REFUSE);
    check_ids();
    set_flag(1, K_ACCEPT);
    check_loaded();
    ring_idle(2);
    sync_clk();
    core_reset_off();
    write_reg(0, A_CONTROL, 64'h4, K_ACCEPT);
    ring_idle(12);
    read_reg(0, A_CONTROL, 64'h4, 64'h7, K_ACCEPT);
    read_reg(0, A_STEP, 64'h8, 64'hFFFF, K_ACCEPT);
    sb_out_shift = 2;
    reg_control  = 64'h4;
    stream.frames(6);
    drain();
    check_status_all();

    // Ring reset with a frame dropped while it is held: every accepted core read shows the drop,
    // and one whose byte 2 passes its node in cycle 13 after edge 1 or later is accepted
    early_reads = 0;
    for (node = 0; node < 5; node++) begin
      address = (node == 0) ? A_STATUS : A_SLICE_ST;
      dropped = (node == 0) ? 64'h2 : 64'h1;
      for (int header = 2; header + 2 + node <= RING_READ_BY; header++) begin
        if (node == 0) begin
          write_reg(0, A_STATUS, 64'h3, K_ACCEPT);
          sb_top_status[1:0] = '0;
        end else begin
          write_reg(node, A_SLICE_ST, 64'hF, K_ACCEPT);
          sb_slice_status[node - 1] = '0;
        end
        ring_idle(12);
        if (node == 0)
          read_reg(0, address, 64'(sb_top_status) & 64'h7C, dropped | 64'h7C, K_ACCEPT);
        else
          read_reg(node, address, 64'h0, dropped, K_ACCEPT);

        // Drop while the ring is held
        ring_reset_on();
        repeat (3)
          sync_ring();
        stream.frame();
        stream.sample(7, random_word());
        #(RESET_MINIMUM);
        sync_ring();
        ring_reset_off();

        // Header presented in cycle header after edge 1
        ring_fill(header);
        late = (header + 2 + node >= RING_READ_BY);
        if (node == 0)
          send_packet(1'b0, 0, address, '0, late ? K_ACCEPT : K_EITHER, dropped | (64'(sb_top_status) & 64'h7C),
                      dropped | 64'h7C, id);
        else
          send_packet(1'b0, node, address, '0, late ? K_ACCEPT : K_EITHER, dropped, dropped, id);
        wait_packet(id);
        if (op_accepted && !late)
          early_reads++;
      end
    end
    drain();
    check_status_all();
    clear_status_all();

    // Core reset released across two ring periods: a core read whose byte 2 passes its node
    // 8 ring cycles after rst_n rises or later is accepted
    for (int trial = 0; trial < 40; trial++) begin
      node = trial % 5;
      drain();
      core_reset_on();
      #(RESET_MINIMUM);
      sync_ring();
      #(2.5 * real'(trial));
      core_reset_off();
      rise = $realtime;
      push_boundary(2 + (trial / 5) % 4, 7 + trial % 2, random_range(0, 20), 7 + (trial / 2) % 2);
      sync_ring();
      fill = int'($ceil((rise + CORE_READ_BY - ring_rise) / RING_PERIOD)) - 2 - node;
      ring_fill((fill < 0) ? 0 : fill);
      if (node == 0)
        send_packet(1'b0, 0, A_CONTROL, '0, K_ACCEPT, 64'h0, 64'h7, id);
      else
        send_packet(1'b0, node, A_SLICE_ST, '0, K_ACCEPT, '0, '0, id);
      wait_packet(id);
    end
    drain();
    check_status_all();
    clear_status_all();
    $display("crossings: 72 core and 72 ring reset offsets, %0d early mirror reads taken, %0d packets and %0d outputs checked",
             early_reads, packets_checked, out_seen);
  endtask

  // ==========================================================================
  // Test: core register accesses at the fall of the core reset
  // ==========================================================================

  localparam int REFUSAL_FILL   = 3;
  localparam int REFUSAL_LEADS  = 4;
  localparam int REFUSAL_PHASES = 4;

  int refusal_trials = 0;
  int refusal_slices = 0;

  // A core register as the scoreboard holds it, and the bits that a read compares
  function automatic void core_register(input int node, input logic [15:0] address, output logic [63:0] value,
                                        output logic [63:0] mask);
    if (node != 0) begin
      value = 64'(sb_slice_status[node - 1]);
      mask  = 64'hF;
    end else if (address == A_CONTROL) begin
      value = reg_control;
      mask  = 64'h7;
    end else if (address == A_STEP) begin
      value = reg_step;
      mask  = 64'hFFFF;
    end else if (address == A_SEQ) begin
      value = sb_seq_status();
      mask  = sb_seq_mask();
    end else begin
      value = 64'(sb_top_status);
      mask  = TOP_STATUS_BITS;
    end
  endfunction

  // rst_n falls phase ns after a ring edge and lead ring edges ahead of the edge at which the
  // deciding byte passes the node (the status byte of a write, byte 2 of a read). Lead 0 puts
  // the fall just after that edge, so the access is decided before the reset and accepted.
  task automatic refusal_trial(input int node, input logic [15:0] address, input bit write, input int lead,
                               input real phase);
    int          id;
    longint      start;
    longint      deciding;
    real         origin;
    real         ahead;
    logic [63:0] data;
    logic [63:0] value;
    logic [63:0] mask;

    // State held before the reset
    if (node == 0 && address == A_CONTROL)
      set_control(1'b0, 2);
    if (node == 0 && address == A_STEP)
      set_step_frames(16'h00C3);
    ring_idle(8);

    // Packet behind a fixed fill
    if (!write)
      data = {random_word(), random_word()};
    else if (node == 0 && address == A_CONTROL)
      data = 64'h6;
    else if (node == 0 && address == A_STEP)
      data = 64'h0F3C;
    else
      data = ALL;
    core_register(node, address, value, mask);
    sync_ring();
    start  = ring_edge;
    origin = ring_rise;
    ring_fill(REFUSAL_FILL);
    send_packet(write, node, address, data, (lead == 0) ? K_ACCEPT : K_REFUSE, value, mask, id);
    deciding = start + 1 + REFUSAL_FILL + (write ? 11 : 2) + node;

    // Core reset across the deciding edge
    #(origin + real'(deciding - start - lead) * RING_PERIOD + phase - $realtime);
    core_reset_on();
    ahead = origin + real'(deciding - start) * RING_PERIOD - $realtime;
    if (ahead <= real'(lead - 1) * RING_PERIOD || ahead >= real'(lead) * RING_PERIOD)
      fail($sformatf("rst_n fell %0.2f ns ahead of the deciding edge, outside ring period %0d", ahead, lead));
    #(RESET_MINIMUM);
    sync_ring();
    core_reset_off();

    // Frame dropped right after the release, so a write that lands later clears its bits
    stream.idle(3);
    stream.frame();
    stream.sample(7, random_word());
    wait_packet(id);
    if (pkt_header_edge[id % SLOTS] != start + 1 + REFUSAL_FILL)
      fail($sformatf("packet %0d header taken at ring edge %0d, planned for %0d", id, pkt_header_edge[id % SLOTS],
                     start + 1 + REFUSAL_FILL));
    if (trace)
      $display("refusal: node %0d %0s %h, rst_n %0.2f ns ahead, status %h", node, write ? "write" : "read", address,
               ahead, op_status);

    // Register with only the reset and the drop behind it
    drain();
    if (!sb_top_status[1])
      fail("no frame was dropped after the core reset");
    ring_idle(12);
    core_register(node, address, value, mask);
    read_reg(node, address, value, mask, K_ACCEPT);
    refusal_trials++;
  endtask

  task automatic test_reset_refusal();
    logic [15:0] registers [4];
    real         phase;
    int          node;

    registers = '{A_CONTROL, A_STEP, A_SEQ, A_STATUS};
    bring_up();
    stream.frames(2);
    drain();

    // Each lead and phase on every core register of the top, then on one slice node in turn.
    // A slice registers the core reset once on clk, so its node may see the fall up to one clk
    // period late, and an access decided that soon after the fall is left out there.
    for (int lead = 0; lead < REFUSAL_LEADS; lead++) begin
      for (int step = 0; step < REFUSAL_PHASES; step++) begin
        phase = 1.3 + 15.0 * real'(step);
        for (int r = 0; r < 4; r++) begin
          refusal_trial(0, registers[r], 1'b1, lead, phase);
          refusal_trial(0, registers[r], 1'b0, lead, phase);
        end
        if (lead != 0 && real'(lead) * RING_PERIOD - phase <= 2.0 * clk_half)
          continue;
        for (int write = 0; write < 2; write++) begin
          node = 1 + refusal_slices % SLICES;
          refusal_trial(node, A_SLICE_ST, 1'(write), lead, phase);
          refusal_slices++;
        end
      end
    end
    $display("reset_refusal: %0d accesses across the fall of rst_n, %0d of them at slice nodes, %0d packets and %0d outputs checked",
             refusal_trials, refusal_slices, packets_checked, out_seen);
  endtask

  // ==========================================================================
  // Test: core reset released after the ring reset
  // ==========================================================================

  localparam int  ORDER_FILL  = 14;
  localparam int  ORDER_LEADS = 14;
  localparam real ORDER_PHASE = 1.3;
  localparam real RING_TWICE  = 12.0 * RING_PERIOD;

  int order_trials = 0;

  // Read of a node's STATUS whose byte 2 passes the node at the lead-th ring edge after rst_n
  // rises. With ring_first the ring reset ends a few cycles ahead of the core reset, so both
  // mirror refreshes that the read needs come after the core is out of reset.
  task automatic order_trial(input int node, input bit ring_first, input int lead, output bit accepted);
    int          id;
    int          kind;
    longint      start;
    longint      deciding;
    real         origin;
    real         after;
    real         decided;
    logic [15:0] address;
    logic [63:0] mask;

    // Frame dropped ahead of the resets, so a word from before them reads nonzero
    stream.frame();
    stream.sample(7, random_word());
    drain();

    core_reset_on();
    if (ring_first)
      ring_reset_on();
    #(RESET_MINIMUM);
    sync_ring();
    if (ring_first) begin
      ring_reset_off();
      ring_idle(4);
    end

    // Read behind a fixed fill, checked against the reset value when accepted
    address = (node == 0) ? A_STATUS : A_SLICE_ST;
    mask    = (node == 0) ? TOP_STATUS_BITS : 64'hF;

    // Behind the ring reset the two refreshes get that reset's 12 ring cycles, counted from
    // the rise of rst_n because neither can start before it.
    decided = real'(lead) * RING_PERIOD - ORDER_PHASE;
    if (ring_first)
      kind = (decided >= RING_TWICE) ? K_ACCEPT : K_EITHER;
    else
      kind = (decided >= CORE_READ_BY) ? K_ACCEPT : K_EITHER;
    sync_ring();
    start  = ring_edge;
    origin = ring_rise;
    ring_fill(ORDER_FILL);
    send_packet(1'b0, node, address, {random_word(), random_word()}, kind, 64'h0, mask, id);
    deciding = start + 1 + ORDER_FILL + 2 + node;

    // Core release lead ring edges ahead of the deciding edge
    #(origin + real'(deciding - start - lead) * RING_PERIOD + ORDER_PHASE - $realtime);
    core_reset_off();
    after = $realtime - origin - real'(deciding - start - lead) * RING_PERIOD;
    if (after <= 0.0 || after >= RING_PERIOD)
      fail($sformatf("rst_n rose %0.2f ns after ring edge %0d, outside its period", after, deciding - lead));

    wait_packet(id);
    accepted = op_accepted;
    if (pkt_header_edge[id % SLOTS] != start + 1 + ORDER_FILL)
      fail($sformatf("packet %0d header taken at ring edge %0d, planned for %0d", id, pkt_header_edge[id % SLOTS],
                     start + 1 + ORDER_FILL));
    if (trace)
      $display("order: node %0d %0s, lead %0d, status %h", node, ring_first ? "ring first" : "core alone", lead,
               op_status);
    order_trials++;
  endtask

  task automatic test_reset_order();
    int first [2];
    bit accepted;

    bring_up();
    stream.frames(2);
    drain();

    // First accepted lead after a core reset alone, then with the ring reset ended earlier
    for (int node = 0; node <= SLICES; node++) begin
      for (int ring_first = 0; ring_first < 2; ring_first++) begin
        first[ring_first] = ORDER_LEADS + 1;
        for (int lead = 1; lead <= ORDER_LEADS; lead++) begin
          order_trial(node, 1'(ring_first), lead, accepted);
          if (accepted && lead < first[ring_first])
            first[ring_first] = lead;
        end
      end

      // Both cases start the handshake from rest at the same phase, and behind the ring reset
      // the read needs one refresh more, so it must be first accepted at a later edge.
      if (first[1] <= first[0])
        fail($sformatf("node %0d accepted a core read at ring edge %0d after rst_n rose behind a ring reset, and at edge %0d after a core reset alone",
                       node, first[1], first[0]));
      $display("reset_order: node %0d first accepts at ring edge %0d after a core reset alone and %0d after both resets",
               node, first[0], first[1]);
    end
    stream.frames(2);
    drain();
    check_status_all();
    $display("reset_order: %0d core releases behind the ring reset or alone, %0d packets and %0d outputs checked",
             order_trials, packets_checked, out_seen);
  endtask

  // ==========================================================================
  // Test: delay bank marker check
  // ==========================================================================

  // Sample 30 of the faulted slice's stream A (stream 2k of slice k) lies in bank 0 at address 15
  localparam int MARK_SAMPLE  = 30;
  localparam int MARK_BANK    = MARK_SAMPLE % 2;
  localparam int MARK_ADDRESS = (MARK_SAMPLE / 2) % 512;

  int         mark_slice  = 0;
  int         mark_stream = 0;
  logic [7:0] mark_set    = '0;

  // Lap marker of a sample index, as a bank word holds it
  function automatic logic [7:0] lap_marker(input int index);
    return 8'(index >> 10);
  endfunction

  // The delay bank SRAM model corrupts the marker at the time that the run states: it inverts
  // the whole marker, or with +bank_fault_set=M (8 binary digits) sets the marker bits of M alone
  function automatic real fault_time();
    int  slice;
    int  bank;
    int  address;
    real at_ns;
    if (!$value$plusargs("bank_fault_ns=%f", at_ns) || !$value$plusargs("bank_fault_slice=%d", slice) ||
        !$value$plusargs("bank_fault_bank=%d", bank) || !$value$plusargs("bank_fault_address=%d", address)) begin
      fail("the marker run needs +bank_fault_ns, +bank_fault_slice, +bank_fault_bank and +bank_fault_address");
      return 0.0;
    end
    if (!$value$plusargs("bank_fault_set=%b", mark_set))
      mark_set = '0;
    if (slice < 0 || slice >= SLICES || bank != MARK_BANK || address != MARK_ADDRESS)
      fail($sformatf("the fault is placed at slice %0d bank %0d address %0d, the test reads bank %0d address %0d of slice 0 to %0d",
                     slice, bank, address, MARK_BANK, MARK_ADDRESS, SLICES - 1));
    if (mark_set != 0 && (lap_marker(MARK_SAMPLE) | mark_set) == lap_marker(MARK_SAMPLE))
      fail($sformatf("setting marker bits %b leaves the marker %b of sample %0d as it was", mark_set,
                     lap_marker(MARK_SAMPLE), MARK_SAMPLE));
    mark_slice  = (slice >= 0 && slice < SLICES) ? slice : 0;
    mark_stream = 2 * mark_slice;
    return at_ns;
  endfunction

  task automatic test_marker();
    real    at_ns;
    longint when;
    int     reads;

    at_ns = fault_time();
    bring_up();
    set_step_frames(4000);

    // The faulted stream reads sample 30 as a and as b after window 40, at fractions 0.5, 0.25 and 0.75
    for (int w = 0; w < 32; w++)
      profile[w] = profile_word(random_range(0, 15 * 16384), 0, random_range(0, 65535), random_range(64, 1023));
    profile[PORTS * mark_stream + 0] = profile_word(delay_code(10.5), 0, 16'h0400, 700);
    profile[PORTS * mark_stream + 1] = profile_word(delay_code(12.25), 0, 16'h2000, 900);
    profile[PORTS * mark_stream + 2] = profile_word(delay_code(9.75), 0, 16'h0000, 1000);
    profile[PORTS * mark_stream + 3] = profile_word(delay_code(0.5), 0, 16'h7000, 600);
    load_words(0, 0, 32, profile);
    set_flag(0, K_ACCEPT);
    set_control(1'b1, 1);

    // Forty windows written and read with good markers
    stream.frames(40);
    drain();
    check_status_all();
    for (int k = 0; k < SLICES; k++)
      read_reg(k + 1, A_SLICE_ST, 64'h0, 64'hF, K_ACCEPT);

    // Marker corrupted between windows 39 and 40, while the stream is idle
    if ($realtime >= at_ns)
      fail($sformatf("the bank fault at %0.1f ns comes before window 39 has been read (now %0.1f ns)",
                     at_ns, $realtime));
    while ($realtime < at_ns)
      @(negedge clk);
    when = cycle;
    sync_clk();
    if (mark_set == 0)
      $display("marker: the delay bank SRAM model inverts the marker of slice %0d bank %0d address %0d at %0.1f ns",
               mark_slice, MARK_BANK, MARK_ADDRESS, at_ns);
    else
      $display("marker: the delay bank SRAM model sets marker bits %b of slice %0d bank %0d address %0d at %0.1f ns",
               mark_set, mark_slice, MARK_BANK, MARK_ADDRESS, at_ns);
    sb_marked[mark_stream] = MARK_SAMPLE;
    sb_marked_reads        = 0;

    // Five reads meet the word: each gives zero for its sample and sets MARKER_ERROR in the faulted slice alone
    stream.frames(16);
    drain();
    reads = sb_marked_reads;
    if (reads != 5)
      fail($sformatf("the corrupted word was read %0d times, expected 5", reads));
    read_reg(mark_slice + 1, A_SLICE_ST, 64'h4, 64'hF, K_ACCEPT);
    if (op_accepted && !op_result[2])
      fail("MARKER_ERROR is clear: the delay bank SRAM model in use did not take the marker fault");
    for (int k = 0; k < SLICES; k++)
      if (k != mark_slice)
        read_reg(k + 1, A_SLICE_ST, 64'h0, 64'hF, K_ACCEPT);
    check_status_all();

    // MARKER_ERROR stays clear once no read meets the word
    write_reg(mark_slice + 1, A_SLICE_ST, 64'h4, K_ACCEPT);
    sb_slice_status[mark_slice][2] = 1'b0;
    stream.frames(8);
    drain();
    read_reg(mark_slice + 1, A_SLICE_ST, 64'h0, 64'hF, K_ACCEPT);
    check_status_all();
    $display("marker: slice %0d bank %0d address %0d faulted at %0.1f ns (falling clk edge of cycle %0d), %0d reads gave zero, %0d outputs checked",
             mark_slice, MARK_BANK, MARK_ADDRESS, at_ns, when, reads, out_seen);
  endtask

  // ==========================================================================
  // Test: output saturation flag
  // ==========================================================================

  // Every pair has delay 0, phase 0 and a fixed gain. Port p takes none of its own streams 2p
  // and 2p+1, an eighth (gain 64) of stream 2((p + 1) mod 4) + 1 and the full gain (1023) of
  // the other five. A frame that drives one half of port p far one way drives streams 2p and
  // 2p+1 the other way, which keeps every other port well inside the range.
  localparam int SAT_FULL   = 1023;
  localparam int SAT_FINE   = 64;
  localparam int SAT_INSIDE = 24000;

  // Cycles after the status byte passes node 0 within which a core register write takes
  // effect (interface, section 3.2), and the clip offsets swept against a clearing write
  localparam int SAT_LATEST = 6;
  localparam int SAT_FIRST  = -2;
  localparam int SAT_LAST   = 8;

  // Edge at which a core register write is taken, counted from the last clk edge at or before
  // the ring edge at which its status byte passes node 0. The write crossing's two-flop
  // synchronizer and its strobe cycle place it at the third.
  localparam int SAT_TAKEN = 3;

  // Port sum that fits at shifts 0 and 1 and reads differently at each
  localparam int SAT_SHIFTED = 30000;

  // Reads against the 12-cycle bound of a set flag (interface, section 3.2), from BOUND_AHEAD
  // ring cycles ahead of the bound up to it, and extra reads at the bound
  localparam int BOUND_CYCLES = 12;
  localparam int BOUND_AHEAD  = 12;
  localparam int BOUND_EXTRA  = 16;

  // Levels of the planned frame, per stream
  int sat_i [STREAMS];
  int sat_q [STREAMS];
  int sat_frames = 0;
  int sat_clips  = 0;

  function automatic int sat_gain(input int stream, input int port);
    if (stream / 2 == port)
      return 0;
    if (stream == 2 * ((port + 1) % PORTS) + 1)
      return SAT_FINE;
    return SAT_FULL;
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // Largest sum above and smallest below whose shifted and rounded value still fits
  function automatic int fit_above(input int shift);
    return (32768 << shift) - ((shift == 0) ? 0 : (1 << (shift - 1))) - 1;
  endfunction

  function automatic int fit_below(input int shift);
    return -(32768 << shift) - ((shift == 0) ? 0 : (1 << (shift - 1)));
  endfunction

  // Sum of the planned frame on one half of a port, by the chain of plan section 2.1
  function automatic int sat_sum(input int port, input bit q_half);
    int c;
    int s;
    int vi;
    int vq;
    int total;
    phasor(0, c, s);
    total = 0;
    for (int k = 0; k < STREAMS; k++) begin
      vi    = interpolate(sat_i[k], 0, 0);
      vq    = interpolate(sat_q[k], 0, 0);
      total += apply_gain(q_half ? rotate_q(vi, vq, c, s) : rotate_i(vi, vq, c, s), sat_gain(k, port));
    end
    return total;
  endfunction

  // Share of one stream in one half of a port sum, with the other half of its sample zero
  function automatic int sat_share(input int level, input int gain, input bit q_half);
    int c;
    int s;
    int v;
    phasor(0, c, s);
    v = interpolate(level, 0, 0);
    return apply_gain(q_half ? rotate_q(0, v, c, s) : rotate_i(v, 0, c, s), gain);
  endfunction

  // Level whose share comes nearest to the wanted value
  function automatic int sat_level(input int want, input int gain, input bit q_half);
    int best;
    int best_share;
    int share;
    best       = 0;
    best_share = sat_share(0, gain, q_half);
    for (int level = -2048; level < 2048; level++) begin
      share = sat_share(level, gain, q_half);
      if (magnitude(share - want) < magnitude(best_share - want)) begin
        best       = level;
        best_share = share;
      end
    end
    return best;
  endfunction

  function automatic void sat_set(input int stream, input bit q_half, input int level);
    if (q_half)
      sat_q[stream] = level;
    else
      sat_i[stream] = level;
  endfunction

  // Levels of a frame whose sum on one half of one port is total: the port's own streams go
  // to the far end against it, its five full-gain streams share total and its fine stream
  // takes the rest. The other half of every sample is zero.
  function automatic void sat_plan(input int port, input bit q_half, input int total, input int shift);
    int fine;
    int left;
    int rest;
    int level;
    fine = 2 * ((port + 1) % PORTS) + 1;
    left = 5;
    rest = total;
    for (int k = 0; k < STREAMS; k++) begin
      sat_i[k] = 0;
      sat_q[k] = 0;
    end
    for (int k = 0; k < STREAMS; k++) begin
      if (sat_gain(k, port) == 0) begin
        sat_set(k, q_half, (total > 0) ? -2048 : 2047);
      end else if (k != fine) begin
        level = sat_level(rest / left, SAT_FULL, q_half);
        sat_set(k, q_half, level);
        rest -= sat_share(level, SAT_FULL, q_half);
        left--;
      end
    end
    sat_set(fine, q_half, sat_level(rest, SAT_FINE, q_half));
    if (sat_sum(port, q_half) != total)
      fail($sformatf("no frame found for a sum of %0d on port %0d %s (%0d)", total, port, q_half ? "Q" : "I",
                     sat_sum(port, q_half)));
    for (int p = 0; p < PORTS; p++)
      for (int h = 0; h < 2; h++)
        if ((p != port || h != int'(q_half)) && magnitude(sat_sum(p, 1'(h))) > (SAT_INSIDE << shift))
          fail($sformatf("the frame for port %0d %s puts %0d on port %0d %s", port, q_half ? "Q" : "I",
                         sat_sum(p, 1'(h)), p, (h != 0) ? "Q" : "I"));
  endfunction

  function automatic void sat_push();
    for (int tag = 0; tag < STREAMS; tag++)
      stream.sample(tag, {12'(sat_i[tag]), 12'(sat_q[tag])});
  endfunction

  // One planned frame through the scaler; the scoreboard must find the planned sum, and set
  // its flag when the sum clips at the shift in use
  task automatic sat_frame(input int port, input bit q_half, input int total);
    int summed;
    sat_plan(port, q_half, total, sb_out_shift);
    sat_push();
    drain();
    summed = q_half ? sb_sum_q[port] : sb_sum_i[port];
    if (summed != total)
      fail($sformatf("the scoreboard summed %0d on port %0d %s, the plan %0d", summed, port, q_half ? "Q" : "I",
                     total));
    if (saturates(total, sb_out_shift) && (!sb_top_status[2] || !sb_top_status[3 + port]))
      fail($sformatf("the scoreboard did not flag the clip of %0d on port %0d at shift %0d", total, port,
                     sb_out_shift));
    sat_frames++;
    if (saturates(total, sb_out_shift))
      sat_clips++;
  endtask

  // OUT_SATURATED and the port's PORT_SATURATED bit
  function automatic logic [6:0] clip_flags(input int port);
    return 7'h4 | (7'h8 << port);
  endfunction

  // Exact read of the top's STATUS once the mirror has caught up, with the clip flags (bits 6:2)
  // that the test expects
  task automatic sat_read(input logic [6:0] flags);
    if (sb_top_status[6:2] != flags[6:2])
      fail($sformatf("the scoreboard holds clip flags %b, the test expects %b", sb_top_status[6:2], flags[6:2]));
    ring_idle(12);
    read_reg(0, A_STATUS, 64'(sb_top_status), TOP_STATUS_BITS, K_ACCEPT);
  endtask

  // Ones clear their bits and zeros keep them
  task automatic sat_write(input logic [6:0] value);
    write_reg(0, A_STATUS, 64'(value), K_ACCEPT);
    sb_top_status &= ~value;
  endtask

  // The gains committed by step 0 of SRAM 0, with the frames of the commit all zero
  task automatic sat_start();
    set_step_frames(4000);
    set_control(1'b1, 0);
    for (int f = 0; f < 6; f++)
      stream.level_frame(0, 0);
    drain();
    for (int k = 0; k < PAIRS; k++)
      if (sb_gain[k] != sat_gain(k / PORTS, k % PORTS) || sb_delay[k] != 0 || sb_phase[k] != 0)
        fail($sformatf("pair %0d has gain %0d, delay %0d and phase %0d after the commit", k, sb_gain[k],
                       sb_delay[k], sb_phase[k]));
  endtask

  // First ring edge whose rise follows a clk rise by lead to lead + 0.25 ns
  task automatic sat_align(input real lead);
    for (int i = 0; i < 400; i++) begin
      sync_ring();
      if (ring_rise - clk_rise >= lead && ring_rise - clk_rise < lead + 0.25)
        return;
    end
    fail($sformatf("no ring edge follows a clk edge by %0.2f ns", lead));
  endtask

  // A clearing write against a clip on port p at each edge from SAT_FIRST to SAT_LAST after
  // the last clk edge at or before the ring edge at which its status byte passes node 0,
  // with the clocks in the same phase for every offset. Returns the first offset that keeps
  // the flag.
  task automatic sat_meet(input int port, input real lead, output int first_kept);
    int     id;
    longint aligned;
    longint status_edge;
    longint target;
    bit     kept;
    first_kept = SAT_LAST + 1;
    for (int offset = SAT_FIRST; offset <= SAT_LAST; offset++) begin
      ring_idle(2);
      sat_align(lead);
      aligned     = ring_edge;
      status_edge = cycle + longint'($floor((ring_rise + 12.0 * RING_PERIOD - clk_rise) / (2.0 * clk_half)));
      send_packet(1'b1, 0, A_STATUS, 64'(clip_flags(port)), K_ACCEPT, '0, '0, id);
      sync_clk();
      target = status_edge + offset - (LANE_LOAD - 1) - port;
      sat_plan(port, 1'b0, fit_above(0) + 1, 0);
      stream.idle(int'(target - next_stream_edge()) - 7);
      sat_push();
      wait_packet(id);
      if (pkt_header_edge[id % SLOTS] != aligned + 1)
        fail($sformatf("the clearing write's header came at ring edge %0d, expected %0d",
                       pkt_header_edge[id % SLOTS], aligned + 1));
      drain();
      if (sb_sum_i[port] != fit_above(0) + 1 || sb_t7[sb_window - 1] != target)
        fail($sformatf("the clip frame summed %0d with its frame end at edge %0d, planned %0d at edge %0d",
                       sb_sum_i[port], sb_t7[sb_window - 1], fit_above(0) + 1, target));

      // A clip on or before the status byte is cleared, one 6 cycles after it or later is kept,
      // and the change comes at one offset only
      ring_idle(12);
      read_reg(0, A_STATUS, 64'(sb_top_status & ~clip_flags(port)), TOP_STATUS_BITS & ~64'(clip_flags(port)),
               K_ACCEPT);
      kept = op_result[2];
      if (op_result[3 + port] != kept)
        fail($sformatf("a clip %0d cycles after the status byte left OUT_SATURATED at %b and port %0d's PORT_SATURATED at %b",
                       offset, kept, port, op_result[3 + port]));
      if (offset <= 0 && kept)
        fail($sformatf("a clip %0d cycles after the status byte passed was not cleared by its write", offset));
      if (offset >= SAT_LATEST && !kept)
        fail($sformatf("a clip %0d cycles after the status byte passed was cleared by its write", offset));
      if (kept && first_kept > SAT_LAST)
        first_kept = offset;
      if (!kept && first_kept <= SAT_LAST)
        fail($sformatf("a clip %0d cycles after the status byte was cleared, one %0d cycles after it was kept",
                       offset, first_kept));
      sb_top_status[2]        = kept;
      sb_top_status[3 + port] = kept;
      if (kept) begin
        sat_write(clip_flags(port));
        sat_read('0);
      end
    end
  endtask

  // Write of CONTROL or STATUS whose status byte passes node 0 at the twelfth ring edge after one
  // that follows a clk edge by lead, which the scoreboard takes at the edge at which the design
  // must. Returns that edge, just after a clk edge.
  int     timed_id;
  longint timed_aligned;

  task automatic timed_write(input bit control, input logic [63:0] data, input real lead, output longint taken);
    ring_idle(2);
    sat_align(lead);
    timed_aligned    = ring_edge;
    taken            = cycle + longint'($floor((ring_rise + 12.0 * RING_PERIOD - clk_rise) / (2.0 * clk_half)))
                     + SAT_TAKEN;
    sb_timed_control = control;
    sb_timed_data    = data;
    sb_timed_edge    = taken;
    send_packet(1'b1, 0, control ? A_CONTROL : A_STATUS, data, K_ACCEPT, '0, '0, timed_id);
    sync_clk();
  endtask

  task automatic timed_finish();
    wait_packet(timed_id);
    if (pkt_header_edge[timed_id % SLOTS] != timed_aligned + 1)
      fail($sformatf("the timed write's header came at ring edge %0d, expected %0d",
                     pkt_header_edge[timed_id % SLOTS], timed_aligned + 1));
    drain();
    if (sb_timed_edge >= 0)
      fail($sformatf("the scoreboard did not take the timed write due at edge %0d", sb_timed_edge));
  endtask

  // Planned frame on the I half of one port whose lane result loads at the given edge, pushed just
  // after a clk edge
  function automatic void sat_frame_at(input int port, input int total, input longint lane_edge);
    int gap;
    sat_plan(port, 1'b0, total, 0);
    gap = int'(lane_edge - (LANE_LOAD - 1) - port - next_stream_edge()) - 7;
    if (gap < 0)
      fail($sformatf("no frame loads port %0d's lane result as early as edge %0d", port, lane_edge));
    stream.idle((gap < 0) ? 0 : gap);
    sat_push();
  endfunction

  // A clearing write against a clip on one port at the edge at which the write is taken, and
  // against one an edge earlier. That edge is first shown on CONTROL, whose write passes the same
  // crossing. The scaler still takes the old OUT_SHIFT at it and the new one an edge later.
  task automatic sat_taken(input int port, input real lead);
    longint taken;
    int     want;

    for (int later = 0; later < 2; later++) begin
      set_control(1'b1, 0);
      timed_write(1'b1, control_word(1'b1, 1), lead, taken);
      sat_frame_at(0, SAT_SHIFTED, taken + later + 2);
      timed_finish();
      want = (later != 0) ? scale(SAT_SHIFTED, 1) : SAT_SHIFTED;
      if (sb_sum_i[0] != SAT_SHIFTED || sext16(sb_last_out[31:16]) != want)
        fail($sformatf("port 0 summed %0d and read %0d with the scaler taking OUT_SHIFT %0d edges after the CONTROL write, planned %0d and %0d",
                       sb_sum_i[0], sext16(sb_last_out[31:16]), later, SAT_SHIFTED, want));
    end
    set_control(1'b1, 0);

    for (int later = 0; later < 2; later++) begin
      timed_write(1'b0, 64'(clip_flags(port)), lead, taken);
      sat_frame_at(port, fit_above(0) + 1, taken - 1 + longint'(later));
      timed_finish();
      sat_read((later != 0) ? clip_flags(port) : '0);
      if (op_result[6:2] != ((later != 0) ? clip_flags(port) : 7'h0) >> 2)
        fail($sformatf("a clip on port %0d %0s the edge at which its clearing write is taken left the clip flags at %b",
                       port, (later != 0) ? "at" : "one before", op_result[6:2]));
      if (later != 0) begin
        sat_write(clip_flags(port));
        sat_read('0);
      end
    end
  endtask

  // One read of STATUS against a clip on one port, with its header presented the given number of
  // ring cycles ahead of the bound. The bound is the first ring cycle that begins 12 ring periods
  // or more after the clk edge that sets the flags. A read at the bound must show them, an
  // earlier one may, and none may show them before that edge.
  int bound_reads;
  int bound_shown_most;
  int bound_hidden_least;

  task automatic sat_bound(input int port, input int ahead);
    longint clip_edge;
    longint bound;
    longint header;
    real    clip_time;
    int     id;
    bit     shown;

    wait_cycles(random_range(0, 7));
    clip_edge = cycle + 40;
    sat_frame_at(port, (ahead % 2 == 0) ? fit_above(0) + 1 : fit_below(0) - 1, clip_edge);
    clip_time = clk_rise + real'(clip_edge - cycle) * 2.0 * clk_half;
    bound     = ring_edge + longint'($ceil((clip_time + real'(BOUND_CYCLES) * RING_PERIOD - ring_rise) / RING_PERIOD));
    header    = bound - longint'(ahead);
    if (header <= ring_edge)
      fail($sformatf("a read header cannot be placed %0d ring cycles ahead of the bound", ahead));
    wait_ring_edge(header);
    send_packet(1'b0, 0, A_STATUS, '0, K_ACCEPT, 64'(sb_top_status & ~clip_flags(port)),
                TOP_STATUS_BITS & ~64'(clip_flags(port)), id);
    wait_packet(id);
    if (pkt_header_edge[id % SLOTS] != header + 1)
      fail($sformatf("the read's header was taken at ring edge %0d, planned %0d", pkt_header_edge[id % SLOTS],
                     header + 1));
    shown = op_result[2];
    if (op_result[3 + port] != shown)
      fail($sformatf("a read %0d ring cycles ahead of the bound shows OUT_SATURATED %b and port %0d's PORT_SATURATED %b",
                     ahead, shown, port, op_result[3 + port]));
    if (shown && pkt_byte2_cycle[id % SLOTS] < clip_edge)
      fail($sformatf("a read whose byte 2 passed at clk edge %0d shows a clip that loads at edge %0d",
                     pkt_byte2_cycle[id % SLOTS], clip_edge));
    if (ahead == 0 && !shown)
      fail($sformatf("a read whose header entered ring_in 12 ring periods after the clip on port %0d did not show it",
                     port));
    if (shown && ahead > bound_shown_most)
      bound_shown_most = ahead;
    if (!shown && ahead < bound_hidden_least)
      bound_hidden_least = ahead;
    bound_reads++;
    drain();
    sat_read(clip_flags(port));
    sat_write(clip_flags(port));
    sat_read('0);
  endtask

  task automatic test_saturation();
    int     id;
    int     fit;
    int     clip;
    int     fill;
    int     first_kept;
    int     core_early;
    int     ring_early;
    bit     late;
    real    rise;
    bit     q_half;
    logic [6:0] held;

    core_early = 0;
    ring_early = 0;
    bring_up();
    for (int k = 0; k < PAIRS; k++)
      profile[k] = profile_word(0, 0, 0, sat_gain(k / PORTS, k % PORTS));
    load_words(0, 0, 32, profile);
    set_flag(0, K_ACCEPT);
    sat_start();
    sat_read('0);
    for (int shift = 0; shift < 4; shift++)
      if (saturates(fit_above(shift), shift) || !saturates(fit_above(shift) + 1, shift) ||
          saturates(fit_below(shift), shift) || !saturates(fit_below(shift) - 1, shift))
        fail($sformatf("the limits at shift %0d are not where the bench places them", shift));

    // Each port in turn, in I and in Q, above and below the range, at shifts 0 and 1: the
    // limit itself leaves the flags clear, one step past it sets OUT_SATURATED and the port's
    // own PORT_SATURATED bit alone, which then hold through a frame that fits and a write of 0
    // to both, and a write of 1 clears each one without the other
    for (int shift = 0; shift < 2; shift++) begin
      set_control(1'b1, shift);
      for (int port = 0; port < PORTS; port++) begin
        for (int half = 0; half < 2; half++) begin
          for (int below = 0; below < 2; below++) begin
            q_half = 1'(half);
            fit    = (below != 0) ? fit_below(shift) : fit_above(shift);
            clip   = (below != 0) ? fit - 1 : fit + 1;
            sat_frame(port, q_half, fit);
            sat_read('0);
            sat_frame(port, q_half, clip);
            sat_read(clip_flags(port));
            sat_frame(port, q_half, fit);
            sat_write(((port + half + below) % 2 == 0) ? 7'h00 : 7'h7B & ~(7'h8 << port));
            sat_read(clip_flags(port));
            if (below != 0) begin
              sat_write(7'h8 << port);
              sat_read(7'h4);
              sat_write(7'h4);
            end else begin
              sat_write(7'h4);
              sat_read(7'h8 << port);
              sat_write(7'h8 << port);
            end
            sat_read('0);
          end
        end
      end
    end

    // At shifts 2 and 3 a sum far beyond 16 bits fits once shifted, and sets nothing
    for (int shift = 2; shift < 4; shift++) begin
      set_control(1'b1, shift);
      for (int port = 0; port < PORTS; port++)
        for (int half = 0; half < 2; half++)
          for (int below = 0; below < 2; below++)
            sat_frame(port, 1'(half), (below != 0) ? -80000 : 80000);
      sat_read('0);
    end

    // A clip in the cycle in which a clearing write takes effect keeps the flag: the clip is
    // swept over every cycle in which the write can take effect, in four clock phases
    set_control(1'b1, 0);
    for (int round = 0; round < PORTS; round++) begin
      sat_meet(round, 0.6 + 2.0 * real'(round), first_kept);
      $display("saturation: a clip on port %0d from %0d cycles after the clearing write's status byte keeps the flags (ring edge %0.1f ns after a clk edge)",
               round, first_kept, 0.6 + 2.0 * real'(round));
    end
    check_status_all();

    // A clip at the edge at which its clearing write is taken keeps the flags, in the same four
    // clock phases
    for (int round = 0; round < PORTS; round++)
      sat_taken(round, 0.6 + 2.0 * real'(round));

    // Reads against the 12-cycle bound, one ring cycle at a time on every port, then more at
    // the bound alone
    bound_reads        = 0;
    bound_shown_most   = -1;
    bound_hidden_least = BOUND_AHEAD + 1;
    for (int trial = 0; trial < PORTS * (BOUND_AHEAD + 1); trial++)
      sat_bound(trial % PORTS, BOUND_AHEAD - trial / PORTS);
    for (int trial = 0; trial < BOUND_EXTRA; trial++)
      sat_bound(trial % PORTS, 0);
    $display("saturation: %0d reads against the 12-cycle bound, the flags shown from %0d ring cycles ahead of it and missing at %0d ahead",
             bound_reads, bound_shown_most, bound_hidden_least);
    check_status_all();

    // A core reset alone clears the flag. A read is sent in ring cycle 0 to 7 after the first
    // ring edge after rst_n rises, then one more behind it: any read accepted shows the flag
    // clear, and a read whose byte 2 passes 8 ring cycles after rst_n rises or later is accepted
    for (int trial = 0; trial < 8; trial++) begin
      q_half = 1'(trial % 2);
      sat_frame(trial % PORTS, q_half, (trial < 4) ? fit_above(0) + 1 : fit_below(0) - 1);
      sat_read(clip_flags(trial % PORTS));
      core_reset_on();
      #(RESET_MINIMUM);
      sync_ring();
      #(6.5 * real'(trial));
      core_reset_off();
      rise = $realtime;
      sync_ring();
      fill = int'($ceil((rise + CORE_READ_BY - ring_rise) / RING_PERIOD)) - 2;
      late = (trial >= fill);
      ring_fill(trial);
      send_packet(1'b0, 0, A_STATUS, '0, late ? K_ACCEPT : K_EITHER, 64'h0, TOP_STATUS_BITS, id);
      wait_packet(id);
      if (op_accepted && !late)
        core_early++;
      read_reg(0, A_STATUS, 64'h0, TOP_STATUS_BITS, K_ACCEPT);
      sat_start();
    end
    check_status_all();

    // A ring reset alone keeps the flags, set before the reset or by a clip while the ring is
    // held: every accepted read from the first header the ring takes shows them, and one whose
    // byte 2 passes in cycle 13 after edge 1 or later is accepted. Each port's bit is held
    // through one reset at least.
    sat_frame(0, 1'b0, fit_above(0) + 1);
    held = clip_flags(0);
    sat_read(held);
    for (int header = 2; header + 2 <= RING_READ_BY; header++) begin
      if (header % 2 == 1) begin
        sat_write(7'h7C);
        sat_read('0);
      end
      ring_reset_on();
      repeat (3)
        sync_ring();
      if (header % 2 == 1) begin
        sat_plan(header / 2 % PORTS, 1'(header / 2 % 2), fit_below(0) - 1, 0);
        sat_push();
        held = clip_flags(header / 2 % PORTS);
      end
      #(RESET_MINIMUM);
      sync_ring();
      ring_reset_off();
      if (sb_top_status[6:2] != held[6:2])
        fail($sformatf("the scoreboard holds clip flags %b after a ring reset, the test expects %b",
                       sb_top_status[6:2], held[6:2]));
      ring_fill(header);
      late = (header + 2 >= RING_READ_BY);
      send_packet(1'b0, 0, A_STATUS, '0, late ? K_ACCEPT : K_EITHER, 64'(sb_top_status), TOP_STATUS_BITS, id);
      wait_packet(id);
      if (op_accepted && !late)
        ring_early++;
      drain();
    end
    ring_idle(30);
    check_loaded();
    check_status_all();
    clear_status_all();

    // At shift 2 a clip needs a port sum beyond 131,069, which phase 0 cannot reach: step 0
    // turns every phase by 45 degrees over its 8 windows and step 1 holds it there, so a
    // frame at full scale sums to about 185,000 on every port. At shift 3 no sum clips.
    for (int k = 0; k < PAIRS; k++) begin
      profile[k]         = profile_word(0, 0, 16'h0400, SAT_FULL);
      profile[PAIRS + k] = profile_word(0, 0, 0, SAT_FULL);
    end
    load_words(0, 0, 2 * PAIRS, profile);
    set_step_frames(8);
    set_control(1'b1, 2);
    set_flag(0, K_ACCEPT);
    for (int f = 0; f < 14; f++)
      stream.level_frame(0, 0);
    drain();
    set_step_frames(4000);
    for (int k = 0; k < PAIRS; k++)
      if (sb_phase[k] != 16'h2000 || sb_inc[k] != 0 || sb_gain[k] != SAT_FULL)
        fail($sformatf("pair %0d has phase %h, increment %h and gain %0d after step 1", k, sb_phase[k], sb_inc[k],
                       sb_gain[k]));
    for (int shift = 2; shift < 4; shift++) begin
      set_control(1'b1, shift);
      for (int half = 0; half < 2; half++) begin
        stream.level_frame(2047, (half != 0) ? 2047 : -2048);
        drain();
        for (int port = 0; port < PORTS; port++)
          if (!saturates((half != 0) ? sb_sum_q[port] : sb_sum_i[port], 2))
            fail($sformatf("port %0d sums %0d, which does not clip at shift 2", port,
                           (half != 0) ? sb_sum_q[port] : sb_sum_i[port]));
        sat_frames++;
        if (shift == 2) begin
          sat_clips++;
          sat_read(7'h7C);
          sat_write(7'h7C);
        end
        sat_read('0);
      end
    end
    check_status_all();
    $display("saturation: %0d planned frames, %0d of them clipped, early reads taken %0d after core resets and %0d after ring resets, %0d outputs and %0d packets checked",
             sat_frames, sat_clips, core_early, ring_early, out_seen, packets_checked);
  endtask

  // ==========================================================================
  // Test: phasor table size at the outputs
  // ==========================================================================

  // One pair per port, with gain 1, no delay and its own phase step; every other gain is zero
  task automatic test_phasor();
    logic [15:0] steps [PORTS];
    int          matched;

    steps = '{16'h0000, 16'h0123, 16'h3FFF, 16'h8E39};
    bring_up();
    set_step_frames(4000);
    for (int w = 0; w < 32; w++)
      profile[w] = profile_word(random_range(0, 15 * 16384), 0, random_range(0, 65535), 0);
    for (int p = 0; p < PORTS; p++)
      profile[p] = profile_word(0, 0, steps[p], 512);
    load_words(0, 0, 32, profile);
    set_flag(0, K_ACCEPT);
    set_control(1'b1, 0);

    probe_windows = 0;
    probe_telling = 0;
    for (int size = 0; size < SIZES; size++)
      probe_matches[size] = 0;
    probe_named  = 1'b0;
    probe_active = 1'b1;
    for (int f = 0; f < 24; f++) begin
      stream.sample(0, {12'(random_range(-2048, 2047)), 12'(random_range(-2048, 2047))});
      for (int tag = 1; tag < 8; tag++)
        stream.sample(tag, random_word());
    end
    drain();
    probe_active = 1'b0;

    matched = -1;
    for (int size = 0; size < SIZES; size++)
      if (probe_telling != 0 && probe_matches[size] == probe_telling)
        matched = size_entries(size);
    if (probe_telling < 12)
      fail($sformatf("only %0d of %0d outputs tell the table sizes apart", probe_telling, probe_windows));
    else if (matched != ENTRIES)
      fail($sformatf("the outputs show a phasor table of %0s entries, the bench is built for %0d (TB_PHASOR_ENTRIES); outputs matching 128, 256 and 512 entries: %0d, %0d, %0d of %0d",
                     (matched < 0) ? "no known number of" : $sformatf("%0d", matched), ENTRIES,
                     probe_matches[0], probe_matches[1], probe_matches[2], probe_telling));
    $display("phasor: %0d of %0d outputs tell the sizes apart, and they match a table of %0d entries",
             probe_telling, probe_windows, matched);
  endtask

  // ==========================================================================
  // Phasor table size
  // ==========================================================================

  // The top instantiates the slice without parameters, so the default in its source is the
  // size of every RTL run and of every netlist synthesized from it. The phasor run checks
  // the netlists through their outputs.
  localparam string SLICE_SOURCE = "rtl/slice/channel_slice.sv";
  localparam string TOP_SOURCE   = "rtl/top/aggregator.sv";

  function automatic bit has_text(input string line, input string part);
    for (int i = 0; i + part.len() <= line.len(); i++)
      if (line.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // PHASOR_ENTRIES of the slice, or a negative code: -1 unreadable, -2 not found, -3 set twice,
  // -4 overridden at the top
  function automatic int source_entries();
    int    file;
    int    value;
    int    found;
    string line;
    found = -2;
    file  = $fopen(SLICE_SOURCE, "r");
    if (file == 0)
      return -1;
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, " parameter int PHASOR_ENTRIES = %d", value) == 1)
        found = (found == -2) ? value : -3;
    end
    $fclose(file);
    file = $fopen(TOP_SOURCE, "r");
    if (file == 0)
      return -1;
    while ($fgets(line, file) != 0) begin
      if (has_text(line, "PHASOR_ENTRIES") || (has_text(line, "channel_slice") && has_text(line, "#")))
        found = -4;
    end
    $fclose(file);
    return found;
  endfunction

  // At time zero, before any stimulus
  function automatic void check_table_size();
    int rtl_entries;
    rtl_entries = source_entries();
    if (rtl_entries < 0)
      fail($sformatf("PHASOR_ENTRIES of the slice cannot be read from %s and %s (code %0d)",
                     SLICE_SOURCE, TOP_SOURCE, rtl_entries));
    else if (rtl_entries != ENTRIES)
      fail($sformatf("the bench is built for a phasor table of %0d entries (TB_PHASOR_ENTRIES), the slice has %0d (PHASOR_ENTRIES in %s)",
                     ENTRIES, rtl_entries, SLICE_SOURCE));
    else if (ENTRIES != 128 && ENTRIES != 256 && ENTRIES != 512)
      fail($sformatf("the bench has no model vectors for a phasor table of %0d entries", ENTRIES));
    if (errors != 0)
      $finish;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_test(input string name);
    case (name)
      "workload":      test_workload();
      "commit":        test_commit();
      "irregular":     test_irregular();
      "accumulator":   test_accumulator();
      "handover":      test_handover();
      "resets":        test_resets();
      "crossings":     test_crossings();
      "reset_refusal": test_reset_refusal();
      "reset_order":   test_reset_order();
      "marker":        test_marker();
      "phasor":        test_phasor();
      "saturation":    test_saturation();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int unsigned mixed;
    string       tests [$];
    int          first;
    check_table_size();
    build_phasor_table();
    for (int which = 0; which < H_COUNT; which++)
      hist_count[which] = 0;
    sb_loads    = 0;
    sb_releases = 0;
    for (int i = 0; i < 8; i++)
      sb_commit_lag[i] = 0;
    sb_loaded[0] = 1'b0;
    sb_loaded[1] = 1'b0;
    for (int sram = 0; sram < 2; sram++)
      for (int w = 0; w < 256; w++)
        sb_sram[sram][w] = '0;
    sb_reset();
    #(0.002);
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    // The first test seeds the numbers, so it draws the same in a run of its own
    mixed = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    for (int i = 0; i < tests[0].len(); i++)
      mixed = (mixed ^ 32'(tests[0][i])) * 32'h0100_0193;
    rng.state = (mixed == 0) ? 32'h1 : mixed;

    // Tests named together follow each other, each from both resets
    foreach (tests[i]) begin
      if (i != 0) begin
        ring_idle(20);
        drain();
        core_reset_on();
        ring_reset_on();
        ring_flush();
      end
      run_test(tests[i]);
    end

    ring_idle(20);
    if (out_seen == 0 && test_name != "crossings")
      fail("no output was checked");
    $display("%s: %0d output cycles and %0d ring packets checked, %0d errors", test_name, checks,
             packets_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(5.0e6);
    fail("watchdog expired");
    $finish;
  end

endmodule
