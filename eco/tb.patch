Release 1.2 bench: OUT_SATURATED (STATUS bit 2) in the scoreboard, test saturation, and a marker fault in chosen bits

diff -ru a/tb/aggregator_tb.sv b/tb/aggregator_tb.sv
--- a/tb/aggregator_tb.sv
+++ b/tb/aggregator_tb.sv
@@ -250,9 +250,15 @@
   int          sb_marked_reads;
 
   // Sticky status
-  logic [1:0]  sb_top_status;
+  logic [2:0]  sb_top_status;
   logic [3:0]  sb_slice_status [SLICES];
 
+  // Edges at which a port's lane result loads in the scaler with a half limited, which set
+  // OUT_SATURATED (bit 2 of the top's STATUS), and the port sums of the last window
+  longint      sb_clip_edges [$];
+  int          sb_sum_i [PORTS];
+  int          sb_sum_q [PORTS];
+
   // Outputs
   logic [159:0] sb_out_queue [$];
   logic [127:0] sb_last_out;
@@ -363,6 +369,7 @@
     sb_top_status     = '0;
     sb_last_out       = '0;
     sb_out_queue.delete();
+    sb_clip_edges.delete();
     for (int s = 0; s < STREAMS; s++) begin
       sb_newest_ok[s] = 1'b0;
       sb_marked[s]    = -1;
@@ -541,6 +548,14 @@
     end
     for (int p = 0; p < PORTS; p++)
       word[32 * p +: 32] = {16'(scale(sum_i[p], sb_out_shift)), 16'(scale(sum_q[p], sb_out_shift))};
+
+    // Port p's lane result loads LANE_LOAD + p edges after the edge that puts tag 7 on in_*
+    for (int p = 0; p < PORTS; p++) begin
+      sb_sum_i[p] = sum_i[p];
+      sb_sum_q[p] = sum_q[p];
+      if (saturates(sum_i[p], sb_out_shift) || saturates(sum_q[p], sb_out_shift))
+        sb_clip_edges.push_back(edge_ - 1 + LANE_LOAD + p);
+    end
     if (trace)
       $display("model window %0d at edge %0d%s, output %h at edge %0d", n, edge_, commit ? " with commit" : "",
                word, edge_ + LATENCY - 1);
@@ -651,6 +666,14 @@
     sb_frame_end(edge_);
   endfunction
 
+  // OUT_SATURATED set by the lane loads due at this edge
+  function automatic void sb_lane_edge(input longint edge_);
+    while (sb_clip_edges.size() != 0 && sb_clip_edges[0] <= edge_) begin
+      sb_top_status[2] = 1'b1;
+      void'(sb_clip_edges.pop_front());
+    end
+  endfunction
+
   // Core reset as the design sees it: edges 1 and 2 after release are still reset
   bit core_fell   = 1'b0;
   int core_high   = 0;
@@ -671,6 +694,7 @@
       core_high++;
       if (core_high >= 3)
         sb_clock(cycle, in_valid, int'(in_tag), in_data);
+      sb_lane_edge(cycle);
     end
     sb_note_all();
   end
@@ -1232,21 +1256,21 @@
   endtask
 
   task automatic check_status_all();
-    check_mirror(0, A_STATUS, H_TOP, 64'h3);
+    check_mirror(0, A_STATUS, H_TOP, 64'h7);
     for (int k = 0; k < SLICES; k++)
       check_mirror(k + 1, A_SLICE_ST, H_SLICE + k, 64'hF);
   endtask
 
   // Clear every sticky bit with the stream idle, then read them back exactly
   task automatic clear_status_all();
-    write_reg(0, A_STATUS, 64'h3, K_ACCEPT);
+    write_reg(0, A_STATUS, 64'h7, K_ACCEPT);
     sb_top_status = '0;
     for (int k = 0; k < SLICES; k++) begin
       write_reg(k + 1, A_SLICE_ST, 64'hF, K_ACCEPT);
       sb_slice_status[k] = '0;
     end
     ring_idle(12);
-    read_reg(0, A_STATUS, 64'h0, 64'h3, K_ACCEPT);
+    read_reg(0, A_STATUS, 64'h0, 64'h7, K_ACCEPT);
     for (int k = 0; k < SLICES; k++)
       read_reg(k + 1, A_SLICE_ST, 64'h0, 64'hF, K_ACCEPT);
   endtask
@@ -1378,7 +1402,7 @@
     if (work_next != int'(work_config[1]))
       fail($sformatf("the scoreboard made %0d of %0d outputs", work_next, work_config[1]));
     ring_idle(30);
-    read_reg(0, A_STATUS, 64'(work_config[4]), 64'h3, K_ACCEPT);
+    read_reg(0, A_STATUS, (64'(work_config[4]) & 64'h3) | (64'(sb_top_status[2]) << 2), 64'h7, K_ACCEPT);
     for (int k = 0; k < SLICES; k++)
       read_reg(k + 1, A_SLICE_ST, 64'(work_config[5 + k]), 64'hF, K_ACCEPT);
     read_reg(0, A_SEQ, 64'(work_config[9]), sb_seq_mask(), K_ACCEPT);
@@ -1933,7 +1957,7 @@
     ring_idle(30);
     if (sb_top_status[0] != 1'b1)
       fail("model saw no abort");
-    check_mirror(0, A_STATUS, H_TOP, 64'h3);
+    check_mirror(0, A_STATUS, H_TOP, 64'h7);
     check_seq_status();
     check_loaded();
 
@@ -1943,7 +1967,7 @@
     sync_clk();
     core_reset_off();
     ring_idle(9);
-    read_reg(0, A_STATUS, 64'h0, 64'h3, K_ACCEPT);
+    read_reg(0, A_STATUS, 64'h0, 64'h7, K_ACCEPT);
     check_seq_status();
     $display("resets: seed %0d, %0d outputs and %0d packets checked", seed, out_seen, packets_checked);
   endtask
@@ -2123,7 +2147,7 @@
       for (int header = 2; header + 2 + node <= RING_READ_BY; header++) begin
         if (node == 0) begin
           write_reg(0, A_STATUS, 64'h3, K_ACCEPT);
-          sb_top_status = '0;
+          sb_top_status[1:0] = '0;
         end else begin
           write_reg(node, A_SLICE_ST, 64'hF, K_ACCEPT);
           sb_slice_status[node - 1] = '0;
@@ -2186,14 +2210,22 @@
   // Test: delay bank marker check
   // ==========================================================================
 
-  // Sample 30 of stream 0 is slice 0's stream A, so it lies in bank 0 at address 15
-  localparam int MARK_SLICE   = 0;
-  localparam int MARK_STREAM  = 0;
+  // Sample 30 of the faulted slice's stream A (stream 2k of slice k) lies in bank 0 at address 15
   localparam int MARK_SAMPLE  = 30;
   localparam int MARK_BANK    = MARK_SAMPLE % 2;
   localparam int MARK_ADDRESS = (MARK_SAMPLE / 2) % 512;
 
-  // The delay bank SRAM model inverts the marker at the time that the run states
+  int         mark_slice  = 0;
+  int         mark_stream = 0;
+  logic [7:0] mark_set    = '0;
+
+  // Lap marker of a sample index, as a bank word holds it
+  function automatic logic [7:0] lap_marker(input int index);
+    return 8'(index >> 10);
+  endfunction
+
+  // The delay bank SRAM model corrupts the marker at the time that the run states: it inverts
+  // the whole marker, or with +bank_fault_set=M (8 binary digits) sets the marker bits of M alone
   function automatic real fault_time();
     int  slice;
     int  bank;
@@ -2204,9 +2236,16 @@
       fail("the marker run needs +bank_fault_ns, +bank_fault_slice, +bank_fault_bank and +bank_fault_address");
       return 0.0;
     end
-    if (slice != MARK_SLICE || bank != MARK_BANK || address != MARK_ADDRESS)
-      fail($sformatf("the fault is placed at slice %0d bank %0d address %0d, the test reads slice %0d bank %0d address %0d",
-                     slice, bank, address, MARK_SLICE, MARK_BANK, MARK_ADDRESS));
+    if (!$value$plusargs("bank_fault_set=%b", mark_set))
+      mark_set = '0;
+    if (slice < 0 || slice >= SLICES || bank != MARK_BANK || address != MARK_ADDRESS)
+      fail($sformatf("the fault is placed at slice %0d bank %0d address %0d, the test reads bank %0d address %0d of slice 0 to %0d",
+                     slice, bank, address, MARK_BANK, MARK_ADDRESS, SLICES - 1));
+    if (mark_set != 0 && (lap_marker(MARK_SAMPLE) | mark_set) == lap_marker(MARK_SAMPLE))
+      fail($sformatf("setting marker bits %b leaves the marker %b of sample %0d as it was", mark_set,
+                     lap_marker(MARK_SAMPLE), MARK_SAMPLE));
+    mark_slice  = (slice >= 0 && slice < SLICES) ? slice : 0;
+    mark_stream = 2 * mark_slice;
     return at_ns;
   endfunction
 
@@ -2219,13 +2258,13 @@
     bring_up();
     set_step_frames(4000);
 
-    // Stream 0 reads sample 30 as a and as b after window 40, at fractions 0.5, 0.25 and 0.75
+    // The faulted stream reads sample 30 as a and as b after window 40, at fractions 0.5, 0.25 and 0.75
     for (int w = 0; w < 32; w++)
       profile[w] = profile_word(random_range(0, 15 * 16384), 0, random_range(0, 65535), random_range(64, 1023));
-    profile[0] = profile_word(delay_code(10.5), 0, 16'h0400, 700);
-    profile[1] = profile_word(delay_code(12.25), 0, 16'h2000, 900);
-    profile[2] = profile_word(delay_code(9.75), 0, 16'h0000, 1000);
-    profile[3] = profile_word(delay_code(0.5), 0, 16'h7000, 600);
+    profile[PORTS * mark_stream + 0] = profile_word(delay_code(10.5), 0, 16'h0400, 700);
+    profile[PORTS * mark_stream + 1] = profile_word(delay_code(12.25), 0, 16'h2000, 900);
+    profile[PORTS * mark_stream + 2] = profile_word(delay_code(9.75), 0, 16'h0000, 1000);
+    profile[PORTS * mark_stream + 3] = profile_word(delay_code(0.5), 0, 16'h7000, 600);
     load_words(0, 0, 32, profile);
     set_flag(0, K_ACCEPT);
     set_control(1'b1, 1);
@@ -2237,7 +2276,7 @@
     for (int k = 0; k < SLICES; k++)
       read_reg(k + 1, A_SLICE_ST, 64'h0, 64'hF, K_ACCEPT);
 
-    // Marker inverted between windows 39 and 40, while the stream is idle
+    // Marker corrupted between windows 39 and 40, while the stream is idle
     if ($realtime >= at_ns)
       fail($sformatf("the bank fault at %0.1f ns comes before window 39 has been read (now %0.1f ns)",
                      at_ns, $realtime));
@@ -2245,34 +2284,458 @@
       @(negedge clk);
     when = cycle;
     sync_clk();
-    $display("marker: the delay bank SRAM model inverts the marker of slice %0d bank %0d address %0d at %0.1f ns",
-             MARK_SLICE, MARK_BANK, MARK_ADDRESS, at_ns);
-    sb_marked[MARK_STREAM] = MARK_SAMPLE;
+    if (mark_set == 0)
+      $display("marker: the delay bank SRAM model inverts the marker of slice %0d bank %0d address %0d at %0.1f ns",
+               mark_slice, MARK_BANK, MARK_ADDRESS, at_ns);
+    else
+      $display("marker: the delay bank SRAM model sets marker bits %b of slice %0d bank %0d address %0d at %0.1f ns",
+               mark_set, mark_slice, MARK_BANK, MARK_ADDRESS, at_ns);
+    sb_marked[mark_stream] = MARK_SAMPLE;
     sb_marked_reads        = 0;
 
-    // Five reads meet the word: each gives zero for its sample and sets MARKER_ERROR in slice 0 alone
+    // Five reads meet the word: each gives zero for its sample and sets MARKER_ERROR in the faulted slice alone
     stream.frames(16);
     drain();
     reads = sb_marked_reads;
     if (reads != 5)
       fail($sformatf("the corrupted word was read %0d times, expected 5", reads));
-    read_reg(MARK_SLICE + 1, A_SLICE_ST, 64'h4, 64'hF, K_ACCEPT);
+    read_reg(mark_slice + 1, A_SLICE_ST, 64'h4, 64'hF, K_ACCEPT);
     if (op_accepted && !op_result[2])
       fail("MARKER_ERROR is clear: the delay bank SRAM model in use did not take the marker fault");
     for (int k = 0; k < SLICES; k++)
-      if (k != MARK_SLICE)
+      if (k != mark_slice)
         read_reg(k + 1, A_SLICE_ST, 64'h0, 64'hF, K_ACCEPT);
     check_status_all();
 
     // MARKER_ERROR stays clear once no read meets the word
-    write_reg(MARK_SLICE + 1, A_SLICE_ST, 64'h4, K_ACCEPT);
-    sb_slice_status[MARK_SLICE][2] = 1'b0;
+    write_reg(mark_slice + 1, A_SLICE_ST, 64'h4, K_ACCEPT);
+    sb_slice_status[mark_slice][2] = 1'b0;
     stream.frames(8);
     drain();
-    read_reg(MARK_SLICE + 1, A_SLICE_ST, 64'h0, 64'hF, K_ACCEPT);
+    read_reg(mark_slice + 1, A_SLICE_ST, 64'h0, 64'hF, K_ACCEPT);
     check_status_all();
     $display("marker: slice %0d bank %0d address %0d faulted at %0.1f ns (falling clk edge of cycle %0d), %0d reads gave zero, %0d outputs checked",
-             MARK_SLICE, MARK_BANK, MARK_ADDRESS, at_ns, when, reads, out_seen);
+             mark_slice, MARK_BANK, MARK_ADDRESS, at_ns, when, reads, out_seen);
+  endtask
+
+  // ==========================================================================
+  // Test: output saturation flag
+  // ==========================================================================
+
+  // Every pair has delay 0, phase 0 and a fixed gain. Port p takes none of its own streams 2p
+  // and 2p+1, an eighth (gain 64) of stream 2((p + 1) mod 4) + 1 and the full gain (1023) of
+  // the other five. A frame that drives one half of port p far one way drives streams 2p and
+  // 2p+1 the other way, which keeps every other port well inside the range.
+  localparam int SAT_FULL   = 1023;
+  localparam int SAT_FINE   = 64;
+  localparam int SAT_INSIDE = 24000;
+
+  // Cycles after the status byte passes node 0 within which a core register write takes
+  // effect (interface, section 3.2), and the clip offsets swept against a clearing write
+  localparam int SAT_LATEST = 6;
+  localparam int SAT_FIRST  = -2;
+  localparam int SAT_LAST   = 8;
+
+  // Levels of the planned frame, per stream
+  int sat_i [STREAMS];
+  int sat_q [STREAMS];
+  int sat_frames = 0;
+  int sat_clips  = 0;
+
+  function automatic int sat_gain(input int stream, input int port);
+    if (stream / 2 == port)
+      return 0;
+    if (stream == 2 * ((port + 1) % PORTS) + 1)
+      return SAT_FINE;
+    return SAT_FULL;
+  endfunction
+
+  function automatic int magnitude(input int value);
+    return (value < 0) ? -value : value;
+  endfunction
+
+  // Largest sum above and smallest below whose shifted and rounded value still fits
+  function automatic int fit_above(input int shift);
+    return (32768 << shift) - ((shift == 0) ? 0 : (1 << (shift - 1))) - 1;
+  endfunction
+
+  function automatic int fit_below(input int shift);
+    return -(32768 << shift) - ((shift == 0) ? 0 : (1 << (shift - 1)));
+  endfunction
+
+  // Sum of the planned frame on one half of a port, by the chain of plan section 2.1
+  function automatic int sat_sum(input int port, input bit q_half);
+    int c;
+    int s;
+    int vi;
+    int vq;
+    int total;
+    phasor(0, c, s);
+    total = 0;
+    for (int k = 0; k < STREAMS; k++) begin
+      vi    = interpolate(sat_i[k], 0, 0);
+      vq    = interpolate(sat_q[k], 0, 0);
+      total += apply_gain(q_half ? rotate_q(vi, vq, c, s) : rotate_i(vi, vq, c, s), sat_gain(k, port));
+    end
+    return total;
+  endfunction
+
+  // Share of one stream in one half of a port sum, with the other half of its sample zero
+  function automatic int sat_share(input int level, input int gain, input bit q_half);
+    int c;
+    int s;
+    int v;
+    phasor(0, c, s);
+    v = interpolate(level, 0, 0);
+    return apply_gain(q_half ? rotate_q(0, v, c, s) : rotate_i(v, 0, c, s), gain);
+  endfunction
+
+  // Level whose share comes nearest to the wanted value
+  function automatic int sat_level(input int want, input int gain, input bit q_half);
+    int best;
+    int best_share;
+    int share;
+    best       = 0;
+    best_share = sat_share(0, gain, q_half);
+    for (int level = -2048; level < 2048; level++) begin
+      share = sat_share(level, gain, q_half);
+      if (magnitude(share - want) < magnitude(best_share - want)) begin
+        best       = level;
+        best_share = share;
+      end
+    end
+    return best;
+  endfunction
+
+  function automatic void sat_set(input int stream, input bit q_half, input int level);
+    if (q_half)
+      sat_q[stream] = level;
+    else
+      sat_i[stream] = level;
+  endfunction
+
+  // Levels of a frame whose sum on one half of one port is total: the port's own streams go
+  // to the far end against it, its five full-gain streams share total and its fine stream
+  // takes the rest. The other half of every sample is zero.
+  function automatic void sat_plan(input int port, input bit q_half, input int total, input int shift);
+    int fine;
+    int left;
+    int rest;
+    int level;
+    fine = 2 * ((port + 1) % PORTS) + 1;
+    left = 5;
+    rest = total;
+    for (int k = 0; k < STREAMS; k++) begin
+      sat_i[k] = 0;
+      sat_q[k] = 0;
+    end
+    for (int k = 0; k < STREAMS; k++) begin
+      if (sat_gain(k, port) == 0) begin
+        sat_set(k, q_half, (total > 0) ? -2048 : 2047);
+      end else if (k != fine) begin
+        level = sat_level(rest / left, SAT_FULL, q_half);
+        sat_set(k, q_half, level);
+        rest -= sat_share(level, SAT_FULL, q_half);
+        left--;
+      end
+    end
+    sat_set(fine, q_half, sat_level(rest, SAT_FINE, q_half));
+    if (sat_sum(port, q_half) != total)
+      fail($sformatf("no frame found for a sum of %0d on port %0d %s (%0d)", total, port, q_half ? "Q" : "I",
+                     sat_sum(port, q_half)));
+    for (int p = 0; p < PORTS; p++)
+      for (int h = 0; h < 2; h++)
+        if ((p != port || h != int'(q_half)) && magnitude(sat_sum(p, 1'(h))) > (SAT_INSIDE << shift))
+          fail($sformatf("the frame for port %0d %s puts %0d on port %0d %s", port, q_half ? "Q" : "I",
+                         sat_sum(p, 1'(h)), p, (h != 0) ? "Q" : "I"));
+  endfunction
+
+  function automatic void sat_push();
+    for (int tag = 0; tag < STREAMS; tag++)
+      stream.sample(tag, {12'(sat_i[tag]), 12'(sat_q[tag])});
+  endfunction
+
+  // One planned frame through the scaler; the scoreboard must find the planned sum, and set
+  // its flag when the sum clips at the shift in use
+  task automatic sat_frame(input int port, input bit q_half, input int total);
+    int summed;
+    sat_plan(port, q_half, total, sb_out_shift);
+    sat_push();
+    drain();
+    summed = q_half ? sb_sum_q[port] : sb_sum_i[port];
+    if (summed != total)
+      fail($sformatf("the scoreboard summed %0d on port %0d %s, the plan %0d", summed, port, q_half ? "Q" : "I",
+                     total));
+    if (saturates(total, sb_out_shift) && !sb_top_status[2])
+      fail($sformatf("the scoreboard did not flag the clip of %0d on port %0d at shift %0d", total, port,
+                     sb_out_shift));
+    sat_frames++;
+    if (saturates(total, sb_out_shift))
+      sat_clips++;
+  endtask
+
+  // Exact read of the top's STATUS once the mirror has caught up, with the flag the test expects
+  task automatic sat_read(input bit flagged);
+    if (sb_top_status[2] != flagged)
+      fail($sformatf("the scoreboard holds OUT_SATURATED at %b, the test expects %b", sb_top_status[2], flagged));
+    ring_idle(12);
+    read_reg(0, A_STATUS, 64'(sb_top_status), 64'h7, K_ACCEPT);
+  endtask
+
+  // Ones clear their bits and zeros keep them
+  task automatic sat_write(input logic [2:0] value);
+    write_reg(0, A_STATUS, 64'(value), K_ACCEPT);
+    sb_top_status &= ~value;
+  endtask
+
+  // The gains committed by step 0 of SRAM 0, with the frames of the commit all zero
+  task automatic sat_start();
+    set_step_frames(4000);
+    set_control(1'b1, 0);
+    for (int f = 0; f < 6; f++)
+      stream.level_frame(0, 0);
+    drain();
+    for (int k = 0; k < PAIRS; k++)
+      if (sb_gain[k] != sat_gain(k / PORTS, k % PORTS) || sb_delay[k] != 0 || sb_phase[k] != 0)
+        fail($sformatf("pair %0d has gain %0d, delay %0d and phase %0d after the commit", k, sb_gain[k],
+                       sb_delay[k], sb_phase[k]));
+  endtask
+
+  // First ring edge whose rise follows a clk rise by lead to lead + 0.25 ns
+  task automatic sat_align(input real lead);
+    for (int i = 0; i < 400; i++) begin
+      sync_ring();
+      if (ring_rise - clk_rise >= lead && ring_rise - clk_rise < lead + 0.25)
+        return;
+    end
+    fail($sformatf("no ring edge follows a clk edge by %0.2f ns", lead));
+  endtask
+
+  // A clearing write against a clip on port p at each edge from SAT_FIRST to SAT_LAST after
+  // the last clk edge at or before the ring edge at which its status byte passes node 0,
+  // with the clocks in the same phase for every offset. Returns the first offset that keeps
+  // the flag.
+  task automatic sat_meet(input int port, input real lead, output int first_kept);
+    int     id;
+    longint aligned;
+    longint status_edge;
+    longint target;
+    bit     kept;
+    first_kept = SAT_LAST + 1;
+    for (int offset = SAT_FIRST; offset <= SAT_LAST; offset++) begin
+      ring_idle(2);
+      sat_align(lead);
+      aligned     = ring_edge;
+      status_edge = cycle + longint'($floor((ring_rise + 12.0 * RING_PERIOD - clk_rise) / (2.0 * clk_half)));
+      send_packet(1'b1, 0, A_STATUS, 64'h4, K_ACCEPT, '0, '0, id);
+      sync_clk();
+      target = status_edge + offset - (LANE_LOAD - 1) - port;
+      sat_plan(port, 1'b0, fit_above(0) + 1, 0);
+      stream.idle(int'(target - next_stream_edge()) - 7);
+      sat_push();
+      wait_packet(id);
+      if (pkt_header_edge[id % SLOTS] != aligned + 1)
+        fail($sformatf("the clearing write's header came at ring edge %0d, expected %0d",
+                       pkt_header_edge[id % SLOTS], aligned + 1));
+      drain();
+      if (sb_sum_i[port] != fit_above(0) + 1 || sb_t7[sb_window - 1] != target)
+        fail($sformatf("the clip frame summed %0d with its frame end at edge %0d, planned %0d at edge %0d",
+                       sb_sum_i[port], sb_t7[sb_window - 1], fit_above(0) + 1, target));
+
+      // A clip on or before the status byte is cleared, one 6 cycles after it or later is kept,
+      // and the change comes at one offset only
+      ring_idle(12);
+      read_reg(0, A_STATUS, 64'(sb_top_status[1:0]), 64'h3, K_ACCEPT);
+      kept = op_result[2];
+      if (offset <= 0 && kept)
+        fail($sformatf("a clip %0d cycles after the status byte passed was not cleared by its write", offset));
+      if (offset >= SAT_LATEST && !kept)
+        fail($sformatf("a clip %0d cycles after the status byte passed was cleared by its write", offset));
+      if (kept && first_kept > SAT_LAST)
+        first_kept = offset;
+      if (!kept && first_kept <= SAT_LAST)
+        fail($sformatf("a clip %0d cycles after the status byte was cleared, one %0d cycles after it was kept",
+                       offset, first_kept));
+      sb_top_status[2] = kept;
+      if (kept) begin
+        sat_write(3'h4);
+        sat_read(1'b0);
+      end
+    end
+  endtask
+
+  task automatic test_saturation();
+    int     id;
+    int     fit;
+    int     clip;
+    int     fill;
+    int     first_kept;
+    int     core_early;
+    int     ring_early;
+    bit     late;
+    real    rise;
+    bit     q_half;
+
+    core_early = 0;
+    ring_early = 0;
+    bring_up();
+    for (int k = 0; k < PAIRS; k++)
+      profile[k] = profile_word(0, 0, 0, sat_gain(k / PORTS, k % PORTS));
+    load_words(0, 0, 32, profile);
+    set_flag(0, K_ACCEPT);
+    sat_start();
+    sat_read(1'b0);
+    for (int shift = 0; shift < 4; shift++)
+      if (saturates(fit_above(shift), shift) || !saturates(fit_above(shift) + 1, shift) ||
+          saturates(fit_below(shift), shift) || !saturates(fit_below(shift) - 1, shift))
+        fail($sformatf("the limits at shift %0d are not where the bench places them", shift));
+
+    // Each port in turn, in I and in Q, above and below the range, at shifts 0 and 1: the
+    // limit itself leaves the flag clear, one step past it sets the flag, which then holds
+    // through a frame that fits and a write of 0, and a write of 1 clears it
+    for (int shift = 0; shift < 2; shift++) begin
+      set_control(1'b1, shift);
+      for (int port = 0; port < PORTS; port++) begin
+        for (int half = 0; half < 2; half++) begin
+          for (int below = 0; below < 2; below++) begin
+            q_half = 1'(half);
+            fit    = (below != 0) ? fit_below(shift) : fit_above(shift);
+            clip   = (below != 0) ? fit - 1 : fit + 1;
+            sat_frame(port, q_half, fit);
+            sat_read(1'b0);
+            sat_frame(port, q_half, clip);
+            sat_read(1'b1);
+            sat_frame(port, q_half, fit);
+            sat_write(((port + half + below) % 2 == 0) ? 3'h0 : 3'h3);
+            sat_read(1'b1);
+            sat_write(3'h4);
+            sat_read(1'b0);
+          end
+        end
+      end
+    end
+
+    // At shifts 2 and 3 a sum far beyond 16 bits fits once shifted, and sets nothing
+    for (int shift = 2; shift < 4; shift++) begin
+      set_control(1'b1, shift);
+      for (int port = 0; port < PORTS; port++)
+        for (int half = 0; half < 2; half++)
+          for (int below = 0; below < 2; below++)
+            sat_frame(port, 1'(half), (below != 0) ? -80000 : 80000);
+      sat_read(1'b0);
+    end
+
+    // A clip in the cycle in which a clearing write takes effect keeps the flag: the clip is
+    // swept over every cycle in which the write can take effect, in four clock phases
+    set_control(1'b1, 0);
+    for (int round = 0; round < PORTS; round++) begin
+      sat_meet(round, 0.6 + 2.0 * real'(round), first_kept);
+      $display("saturation: a clip on port %0d from %0d cycles after the clearing write's status byte keeps the flag (ring edge %0.1f ns after a clk edge)",
+               round, first_kept, 0.6 + 2.0 * real'(round));
+    end
+    check_status_all();
+
+    // A core reset alone clears the flag. A read is sent in ring cycle 0 to 7 after the first
+    // ring edge after rst_n rises, then one more behind it: any read accepted shows the flag
+    // clear, and a read whose byte 2 passes 8 ring cycles after rst_n rises or later is accepted
+    for (int trial = 0; trial < 8; trial++) begin
+      q_half = 1'(trial % 2);
+      sat_frame(trial % PORTS, q_half, (trial < 4) ? fit_above(0) + 1 : fit_below(0) - 1);
+      sat_read(1'b1);
+      core_reset_on();
+      #(RESET_MINIMUM);
+      sync_ring();
+      #(6.5 * real'(trial));
+      core_reset_off();
+      rise = $realtime;
+      sync_ring();
+      fill = int'($ceil((rise + CORE_READ_BY - ring_rise) / RING_PERIOD)) - 2;
+      late = (trial >= fill);
+      ring_fill(trial);
+      send_packet(1'b0, 0, A_STATUS, '0, late ? K_ACCEPT : K_EITHER, 64'h0, 64'h7, id);
+      wait_packet(id);
+      if (op_accepted && !late)
+        core_early++;
+      read_reg(0, A_STATUS, 64'h0, 64'h7, K_ACCEPT);
+      sat_start();
+    end
+    check_status_all();
+
+    // A ring reset alone keeps the flag, set before the reset or by a clip while the ring is
+    // held: every accepted read from the first header the ring takes shows it, and one whose
+    // byte 2 passes in cycle 13 after edge 1 or later is accepted
+    sat_frame(0, 1'b0, fit_above(0) + 1);
+    sat_read(1'b1);
+    for (int header = 2; header + 2 <= RING_READ_BY; header++) begin
+      if (header % 2 == 1) begin
+        sat_write(3'h4);
+        sat_read(1'b0);
+      end
+      ring_reset_on();
+      repeat (3)
+        sync_ring();
+      if (header % 2 == 1) begin
+        sat_plan(header % PORTS, 1'(header / 2 % 2), fit_below(0) - 1, 0);
+        sat_push();
+      end
+      #(RESET_MINIMUM);
+      sync_ring();
+      ring_reset_off();
+      if (!sb_top_status[2])
+        fail("the scoreboard lost OUT_SATURATED in a ring reset");
+      ring_fill(header);
+      late = (header + 2 >= RING_READ_BY);
+      send_packet(1'b0, 0, A_STATUS, '0, late ? K_ACCEPT : K_EITHER, 64'(sb_top_status), 64'h7, id);
+      wait_packet(id);
+      if (op_accepted && !late)
+        ring_early++;
+      drain();
+    end
+    ring_idle(30);
+    check_loaded();
+    check_status_all();
+    clear_status_all();
+
+    // At shift 2 a clip needs a port sum beyond 131,069, which phase 0 cannot reach: step 0
+    // turns every phase by 45 degrees over its 8 windows and step 1 holds it there, so a
+    // frame at full scale sums to about 185,000 on every port. At shift 3 no sum clips.
+    for (int k = 0; k < PAIRS; k++) begin
+      profile[k]         = profile_word(0, 0, 16'h0400, SAT_FULL);
+      profile[PAIRS + k] = profile_word(0, 0, 0, SAT_FULL);
+    end
+    load_words(0, 0, 2 * PAIRS, profile);
+    set_step_frames(8);
+    set_control(1'b1, 2);
+    set_flag(0, K_ACCEPT);
+    for (int f = 0; f < 14; f++)
+      stream.level_frame(0, 0);
+    drain();
+    set_step_frames(4000);
+    for (int k = 0; k < PAIRS; k++)
+      if (sb_phase[k] != 16'h2000 || sb_inc[k] != 0 || sb_gain[k] != SAT_FULL)
+        fail($sformatf("pair %0d has phase %h, increment %h and gain %0d after step 1", k, sb_phase[k], sb_inc[k],
+                       sb_gain[k]));
+    for (int shift = 2; shift < 4; shift++) begin
+      set_control(1'b1, shift);
+      for (int half = 0; half < 2; half++) begin
+        stream.level_frame(2047, (half != 0) ? 2047 : -2048);
+        drain();
+        for (int port = 0; port < PORTS; port++)
+          if (!saturates((half != 0) ? sb_sum_q[port] : sb_sum_i[port], 2))
+            fail($sformatf("port %0d sums %0d, which does not clip at shift 2", port,
+                           (half != 0) ? sb_sum_q[port] : sb_sum_i[port]));
+        sat_frames++;
+        if (shift == 2) begin
+          sat_clips++;
+          sat_read(1'b1);
+          sat_write(3'h4);
+        end
+        sat_read(1'b0);
+      end
+    end
+    check_status_all();
+    $display("saturation: %0d planned frames, %0d of them clipped, early reads taken %0d after core resets and %0d after ring resets, %0d outputs and %0d packets checked",
+             sat_frames, sat_clips, core_early, ring_early, out_seen, packets_checked);
   endtask
 
   // ==========================================================================
@@ -2419,6 +2882,7 @@
       "crossings":   test_crossings();
       "marker":      test_marker();
       "phasor":      test_phasor();
+      "saturation":  test_saturation();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ru a/tb/cae_tb_pkg.sv b/tb/cae_tb_pkg.sv
--- a/tb/cae_tb_pkg.sv
+++ b/tb/cae_tb_pkg.sv
@@ -16,6 +16,7 @@
   localparam int PAIRS         = 32;
   localparam int SLICES        = 4;
   localparam int LATENCY       = 26;
+  localparam int LANE_LOAD     = 22;
   localparam int COMMIT_OFFSET = 36;
   localparam int FRAME_SPACING = 8;
   localparam int DELAY_MAX     = 24'hFFFFFF;
@@ -113,6 +114,14 @@
     return value;
   endfunction
 
+  // A port sum whose shifted and rounded value lies outside the 16-bit range, which the
+  // scaler limits and which sets OUT_SATURATED
+  function automatic bit saturates(int total, int shift);
+    int value;
+    value = (total + ((shift == 0) ? 0 : (1 << (shift - 1)))) >>> shift;
+    return value > 32767 || value < -32768;
+  endfunction
+
   function automatic logic [63:0] profile_word(int delay, int rate, int phase_inc, int gain);
     logic [63:0] word;
     word[63:40] = delay[23:0];
diff -ru a/tb/delay_bank_sram.sv b/tb/delay_bank_sram.sv
--- a/tb/delay_bank_sram.sv
+++ b/tb/delay_bank_sram.sv
@@ -6,6 +6,9 @@
 // The kit's functional model with one addition. With +bank_fault_ns=T the
 // instance in slice +bank_fault_slice, bank +bank_fault_bank inverts the marker
 // of word +bank_fault_address at the first falling A_CLK edge at or after T ns.
+// With +bank_fault_set=M as well (8 binary digits, marker bit 7 first) it sets
+// the marker bits of M to 1 instead and keeps the others, a fault in those bits
+// alone.
 // The instance finds its slice and bank in its own path, which reads
 // ...u_sliceK...bank[B].u_delay_bank... in the RTL and in flattened netlists.
 module RM_IHPSG13_1P_512x32_c2_bm_bist (
@@ -52,13 +55,14 @@
   );
 
   // Fault settings
-  int  slice_number  = -1;
-  int  bank_number   = -1;
-  int  fault_slice   = -1;
-  int  fault_bank    = -1;
-  int  fault_address = 0;
-  real fault_ns      = 0.0;
-  bit  armed         = 1'b0;
+  int         slice_number  = -1;
+  int         bank_number   = -1;
+  int         fault_slice   = -1;
+  int         fault_bank    = -1;
+  int         fault_address = 0;
+  real        fault_ns      = 0.0;
+  logic [7:0] fault_set     = '0;
+  bit         armed         = 1'b0;
 
   initial begin
     string path;
@@ -78,17 +82,21 @@
         $value$plusargs("bank_fault_bank=%d", fault_bank) &&
         $value$plusargs("bank_fault_address=%d", fault_address))
       armed = in_bank && slice_number == fault_slice && bank_number == fault_bank;
+    if (!$value$plusargs("bank_fault_set=%b", fault_set))
+      fault_set = '0;
   end
 
   // Fault
   always @(negedge A_CLK) begin
     logic [31:0] held;
+    logic [31:0] faulty;
     if (armed && $realtime >= fault_ns) begin
-      armed = 1'b0;
-      held  = i_SRAM_1P_behavioral_bm_bist.memory[fault_address];
-      i_SRAM_1P_behavioral_bm_bist.memory[fault_address] = {~held[31:24], held[23:0]};
+      armed  = 1'b0;
+      held   = i_SRAM_1P_behavioral_bm_bist.memory[fault_address];
+      faulty = (fault_set != 0) ? {held[31:24] | fault_set, held[23:0]} : {~held[31:24], held[23:0]};
+      i_SRAM_1P_behavioral_bm_bist.memory[fault_address] = faulty;
       $display("BANK FAULT slice %0d bank %0d address %0d changed from %h to %h at %0.3f ns",
-               slice_number, bank_number, fault_address, held, {~held[31:24], held[23:0]}, $realtime);
+               slice_number, bank_number, fault_address, held, faulty, $realtime);
     end
   end
 
