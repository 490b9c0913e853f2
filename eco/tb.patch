Release 1.4 bench: PORT_SATURATED[3:0] (STATUS bits 6:3) in the scoreboard and test saturation, the clip flags against their clearing write's edge and the 12-cycle read bound

diff -ru a/tb/aggregator_tb.sv b/tb/aggregator_tb.sv
--- a/tb/aggregator_tb.sv
+++ b/tb/aggregator_tb.sv
@@ -250,15 +250,23 @@
   int          sb_marked_reads;
 
   // Sticky status
-  logic [2:0]  sb_top_status;
+  logic [6:0]  sb_top_status;
   logic [3:0]  sb_slice_status [SLICES];
 
   // Edges at which a port's lane result loads in the scaler with a half limited, which set
-  // OUT_SATURATED (bit 2 of the top's STATUS), and the port sums of the last window
+  // OUT_SATURATED (bit 2 of the top's STATUS) and the port's PORT_SATURATED bit (3 + port),
+  // and the port sums of the last window
   longint      sb_clip_edges [$];
+  int          sb_clip_ports [$];
   int          sb_sum_i [PORTS];
   int          sb_sum_q [PORTS];
 
+  // Top register write taken at a known edge (none while the edge is negative), CONTROL or
+  // STATUS
+  longint      sb_timed_edge = -1;
+  bit          sb_timed_control;
+  logic [63:0] sb_timed_data;
+
   // Outputs
   logic [159:0] sb_out_queue [$];
   logic [127:0] sb_last_out;
@@ -370,6 +378,8 @@
     sb_last_out       = '0;
     sb_out_queue.delete();
     sb_clip_edges.delete();
+    sb_clip_ports.delete();
+    sb_timed_edge = -1;
     for (int s = 0; s < STREAMS; s++) begin
       sb_newest_ok[s] = 1'b0;
       sb_marked[s]    = -1;
@@ -487,6 +497,7 @@
     int          s;
     int          sum_i [PORTS];
     int          sum_q [PORTS];
+    int          shift;
     logic [127:0] word;
 
     n = sb_window;
@@ -546,15 +557,18 @@
       sum_i[k % PORTS] += sb_contrib_i[k];
       sum_q[k % PORTS] += sb_contrib_q[k];
     end
+    shift = sb_shift_at(edge_ - 1 + LANE_LOAD - 2);
     for (int p = 0; p < PORTS; p++)
-      word[32 * p +: 32] = {16'(scale(sum_i[p], sb_out_shift)), 16'(scale(sum_q[p], sb_out_shift))};
+      word[32 * p +: 32] = {16'(scale(sum_i[p], shift)), 16'(scale(sum_q[p], shift))};
 
     // Port p's lane result loads LANE_LOAD + p edges after the edge that puts tag 7 on in_*
     for (int p = 0; p < PORTS; p++) begin
       sb_sum_i[p] = sum_i[p];
       sb_sum_q[p] = sum_q[p];
-      if (saturates(sum_i[p], sb_out_shift) || saturates(sum_q[p], sb_out_shift))
+      if (saturates(sum_i[p], shift) || saturates(sum_q[p], shift)) begin
         sb_clip_edges.push_back(edge_ - 1 + LANE_LOAD + p);
+        sb_clip_ports.push_back(p);
+      end
     end
     if (trace)
       $display("model window %0d at edge %0d%s, output %h at edge %0d", n, edge_, commit ? " with commit" : "",
@@ -666,12 +680,36 @@
     sb_frame_end(edge_);
   endfunction
 
-  // OUT_SATURATED set by the lane loads due at this edge
+  // OUT_SATURATED and PORT_SATURATED set by the lane loads due at this edge
   function automatic void sb_lane_edge(input longint edge_);
     while (sb_clip_edges.size() != 0 && sb_clip_edges[0] <= edge_) begin
-      sb_top_status[2] = 1'b1;
+      sb_top_status[2]                    = 1'b1;
+      sb_top_status[3 + sb_clip_ports[0]] = 1'b1;
       void'(sb_clip_edges.pop_front());
+      void'(sb_clip_ports.pop_front());
+    end
+  endfunction
+
+  // OUT_SHIFT as the scaler takes it at an edge, two edges ahead of port 0's lane load
+  function automatic int sb_shift_at(input longint edge_);
+    if (sb_timed_edge >= 0 && sb_timed_control && sb_timed_edge < edge_)
+      return int'(sb_timed_data[2:1]);
+    return sb_out_shift;
+  endfunction
+
+  // A timed write of STATUS is taken ahead of the edge's events, which then win, and one of
+  // CONTROL after the frame end of the same edge, which still sees the old value
+  function automatic void sb_timed_take(input longint edge_, input bit control);
+    if (sb_timed_edge != edge_ || sb_timed_control != control)
+      return;
+    if (control) begin
+      sb_enable    = sb_timed_data[0];
+      sb_out_shift = int'(sb_timed_data[2:1]);
+      reg_control  = sb_timed_data & 64'h7;
+    end else begin
+      sb_top_status &= ~sb_timed_data[6:0];
     end
+    sb_timed_edge = -1;
   endfunction
 
   // Core reset as the design sees it: edges 1 and 2 after release are still reset
@@ -692,8 +730,10 @@
       reset_edges++;
     end else begin
       core_high++;
+      sb_timed_take(cycle, 1'b0);
       if (core_high >= 3)
         sb_clock(cycle, in_valid, int'(in_tag), in_data);
+      sb_timed_take(cycle, 1'b1);
       sb_lane_edge(cycle);
     end
     sb_note_all();
@@ -754,6 +794,7 @@
   logic [63:0]  work_profile [0:255];
   logic [31:0]  work_stimulus [0:WORK_CYCLES - 1];
   logic [159:0] work_expected [0:WORK_OUTPUTS - 1];
+  logic [31:0]  work_status [0:0];
   bit           work_active = 1'b0;
   longint       work_origin = 0;
   int           work_next   = 0;
@@ -1196,6 +1237,9 @@
   localparam logic [63:0] SLICE_ID = 64'h0000_0000_534C_0000;
   localparam logic [63:0] ALL      = '1;
 
+  // Defined bits of the top's STATUS
+  localparam logic [63:0] TOP_STATUS_BITS = 64'h7F;
+
   function automatic logic [63:0] control_word(input bit enable, input int shift);
     return 64'(enable) | (64'(shift) << 1);
   endfunction
@@ -1256,21 +1300,21 @@
   endtask
 
   task automatic check_status_all();
-    check_mirror(0, A_STATUS, H_TOP, 64'h7);
+    check_mirror(0, A_STATUS, H_TOP, TOP_STATUS_BITS);
     for (int k = 0; k < SLICES; k++)
       check_mirror(k + 1, A_SLICE_ST, H_SLICE + k, 64'hF);
   endtask
 
   // Clear every sticky bit with the stream idle, then read them back exactly
   task automatic clear_status_all();
-    write_reg(0, A_STATUS, 64'h7, K_ACCEPT);
+    write_reg(0, A_STATUS, TOP_STATUS_BITS, K_ACCEPT);
     sb_top_status = '0;
     for (int k = 0; k < SLICES; k++) begin
       write_reg(k + 1, A_SLICE_ST, 64'hF, K_ACCEPT);
       sb_slice_status[k] = '0;
     end
     ring_idle(12);
-    read_reg(0, A_STATUS, 64'h0, 64'h7, K_ACCEPT);
+    read_reg(0, A_STATUS, 64'h0, TOP_STATUS_BITS, K_ACCEPT);
     for (int k = 0; k < SLICES; k++)
       read_reg(k + 1, A_SLICE_ST, 64'h0, 64'hF, K_ACCEPT);
   endtask
@@ -1366,6 +1410,7 @@
     $readmemh({"tests/cases/", name, "_profile.hex"}, work_profile);
     $readmemh({"tests/cases/", name, "_stimulus.hex"}, work_stimulus);
     $readmemh($sformatf("tests/cases/%s_expected_%0d.hex", name, ENTRIES), work_expected);
+    $readmemh($sformatf("tests/cases/%s_status_%0d.hex", name, ENTRIES), work_status);
     probe_count = int'(work_config[11]);
     for (int i = 0; i < probe_count; i++) begin
       probe_frame[i]  = int'(work_config[12 + i][31:16]);
@@ -1402,7 +1447,10 @@
     if (work_next != int'(work_config[1]))
       fail($sformatf("the scoreboard made %0d of %0d outputs", work_next, work_config[1]));
     ring_idle(30);
-    read_reg(0, A_STATUS, (64'(work_config[4]) & 64'h3) | (64'(sb_top_status[2]) << 2), 64'h7, K_ACCEPT);
+    if (sb_top_status[6:2] != work_status[0][6:2])
+      fail($sformatf("STATUS bits 6:2 are %b in the scoreboard and %b in the model", sb_top_status[6:2],
+                     work_status[0][6:2]));
+    read_reg(0, A_STATUS, 64'(work_status[0]) & TOP_STATUS_BITS, TOP_STATUS_BITS, K_ACCEPT);
     for (int k = 0; k < SLICES; k++)
       read_reg(k + 1, A_SLICE_ST, 64'(work_config[5 + k]), 64'hF, K_ACCEPT);
     read_reg(0, A_SEQ, 64'(work_config[9]), sb_seq_mask(), K_ACCEPT);
@@ -1957,7 +2005,7 @@
     ring_idle(30);
     if (sb_top_status[0] != 1'b1)
       fail("model saw no abort");
-    check_mirror(0, A_STATUS, H_TOP, 64'h7);
+    check_mirror(0, A_STATUS, H_TOP, TOP_STATUS_BITS);
     check_seq_status();
     check_loaded();
 
@@ -1967,7 +2015,7 @@
     sync_clk();
     core_reset_off();
     ring_idle(9);
-    read_reg(0, A_STATUS, 64'h0, 64'h7, K_ACCEPT);
+    read_reg(0, A_STATUS, 64'h0, TOP_STATUS_BITS, K_ACCEPT);
     check_seq_status();
     $display("resets: seed %0d, %0d outputs and %0d packets checked", seed, out_seen, packets_checked);
   endtask
@@ -2153,7 +2201,10 @@
           sb_slice_status[node - 1] = '0;
         end
         ring_idle(12);
-        read_reg(node, address, 64'h0, dropped, K_ACCEPT);
+        if (node == 0)
+          read_reg(0, address, 64'(sb_top_status) & 64'h7C, dropped | 64'h7C, K_ACCEPT);
+        else
+          read_reg(node, address, 64'h0, dropped, K_ACCEPT);
 
         // Drop while the ring is held
         ring_reset_on();
@@ -2168,7 +2219,11 @@
         // Header presented in cycle header after edge 1
         ring_fill(header);
         late = (header + 2 + node >= RING_READ_BY);
-        send_packet(1'b0, node, address, '0, late ? K_ACCEPT : K_EITHER, dropped, dropped, id);
+        if (node == 0)
+          send_packet(1'b0, 0, address, '0, late ? K_ACCEPT : K_EITHER, dropped | (64'(sb_top_status) & 64'h7C),
+                      dropped | 64'h7C, id);
+        else
+          send_packet(1'b0, node, address, '0, late ? K_ACCEPT : K_EITHER, dropped, dropped, id);
         wait_packet(id);
         if (op_accepted && !late)
           early_reads++;
@@ -2336,6 +2391,20 @@
   localparam int SAT_FIRST  = -2;
   localparam int SAT_LAST   = 8;
 
+  // Edge at which a core register write is taken, counted from the last clk edge at or before
+  // the ring edge at which its status byte passes node 0. The write crossing's two-flop
+  // synchronizer and its strobe cycle place it at the third.
+  localparam int SAT_TAKEN = 3;
+
+  // Port sum that fits at shifts 0 and 1 and reads differently at each
+  localparam int SAT_SHIFTED = 30000;
+
+  // Reads against the 12-cycle bound of a set flag (interface, section 3.2), from BOUND_AHEAD
+  // ring cycles ahead of the bound up to it, and extra reads at the bound
+  localparam int BOUND_CYCLES = 12;
+  localparam int BOUND_AHEAD  = 12;
+  localparam int BOUND_EXTRA  = 16;
+
   // Levels of the planned frame, per stream
   int sat_i [STREAMS];
   int sat_q [STREAMS];
@@ -2466,7 +2535,7 @@
     if (summed != total)
       fail($sformatf("the scoreboard summed %0d on port %0d %s, the plan %0d", summed, port, q_half ? "Q" : "I",
                      total));
-    if (saturates(total, sb_out_shift) && !sb_top_status[2])
+    if (saturates(total, sb_out_shift) && (!sb_top_status[2] || !sb_top_status[3 + port]))
       fail($sformatf("the scoreboard did not flag the clip of %0d on port %0d at shift %0d", total, port,
                      sb_out_shift));
     sat_frames++;
@@ -2474,16 +2543,22 @@
       sat_clips++;
   endtask
 
-  // Exact read of the top's STATUS once the mirror has caught up, with the flag the test expects
-  task automatic sat_read(input bit flagged);
-    if (sb_top_status[2] != flagged)
-      fail($sformatf("the scoreboard holds OUT_SATURATED at %b, the test expects %b", sb_top_status[2], flagged));
+  // OUT_SATURATED and the port's PORT_SATURATED bit
+  function automatic logic [6:0] clip_flags(input int port);
+    return 7'h4 | (7'h8 << port);
+  endfunction
+
+  // Exact read of the top's STATUS once the mirror has caught up, with the clip flags (bits 6:2)
+  // that the test expects
+  task automatic sat_read(input logic [6:0] flags);
+    if (sb_top_status[6:2] != flags[6:2])
+      fail($sformatf("the scoreboard holds clip flags %b, the test expects %b", sb_top_status[6:2], flags[6:2]));
     ring_idle(12);
-    read_reg(0, A_STATUS, 64'(sb_top_status), 64'h7, K_ACCEPT);
+    read_reg(0, A_STATUS, 64'(sb_top_status), TOP_STATUS_BITS, K_ACCEPT);
   endtask
 
   // Ones clear their bits and zeros keep them
-  task automatic sat_write(input logic [2:0] value);
+  task automatic sat_write(input logic [6:0] value);
     write_reg(0, A_STATUS, 64'(value), K_ACCEPT);
     sb_top_status &= ~value;
   endtask
@@ -2527,7 +2602,7 @@
       sat_align(lead);
       aligned     = ring_edge;
       status_edge = cycle + longint'($floor((ring_rise + 12.0 * RING_PERIOD - clk_rise) / (2.0 * clk_half)));
-      send_packet(1'b1, 0, A_STATUS, 64'h4, K_ACCEPT, '0, '0, id);
+      send_packet(1'b1, 0, A_STATUS, 64'(clip_flags(port)), K_ACCEPT, '0, '0, id);
       sync_clk();
       target = status_edge + offset - (LANE_LOAD - 1) - port;
       sat_plan(port, 1'b0, fit_above(0) + 1, 0);
@@ -2545,8 +2620,12 @@
       // A clip on or before the status byte is cleared, one 6 cycles after it or later is kept,
       // and the change comes at one offset only
       ring_idle(12);
-      read_reg(0, A_STATUS, 64'(sb_top_status[1:0]), 64'h3, K_ACCEPT);
+      read_reg(0, A_STATUS, 64'(sb_top_status & ~clip_flags(port)), TOP_STATUS_BITS & ~64'(clip_flags(port)),
+               K_ACCEPT);
       kept = op_result[2];
+      if (op_result[3 + port] != kept)
+        fail($sformatf("a clip %0d cycles after the status byte left OUT_SATURATED at %b and port %0d's PORT_SATURATED at %b",
+                       offset, kept, port, op_result[3 + port]));
       if (offset <= 0 && kept)
         fail($sformatf("a clip %0d cycles after the status byte passed was not cleared by its write", offset));
       if (offset >= SAT_LATEST && !kept)
@@ -2556,14 +2635,142 @@
       if (!kept && first_kept <= SAT_LAST)
         fail($sformatf("a clip %0d cycles after the status byte was cleared, one %0d cycles after it was kept",
                        offset, first_kept));
-      sb_top_status[2] = kept;
+      sb_top_status[2]        = kept;
+      sb_top_status[3 + port] = kept;
       if (kept) begin
-        sat_write(3'h4);
-        sat_read(1'b0);
+        sat_write(clip_flags(port));
+        sat_read('0);
       end
     end
   endtask
 
+  // Write of CONTROL or STATUS whose status byte passes node 0 at the twelfth ring edge after one
+  // that follows a clk edge by lead, which the scoreboard takes at the edge at which the design
+  // must. Returns that edge, just after a clk edge.
+  int     timed_id;
+  longint timed_aligned;
+
+  task automatic timed_write(input bit control, input logic [63:0] data, input real lead, output longint taken);
+    ring_idle(2);
+    sat_align(lead);
+    timed_aligned    = ring_edge;
+    taken            = cycle + longint'($floor((ring_rise + 12.0 * RING_PERIOD - clk_rise) / (2.0 * clk_half)))
+                     + SAT_TAKEN;
+    sb_timed_control = control;
+    sb_timed_data    = data;
+    sb_timed_edge    = taken;
+    send_packet(1'b1, 0, control ? A_CONTROL : A_STATUS, data, K_ACCEPT, '0, '0, timed_id);
+    sync_clk();
+  endtask
+
+  task automatic timed_finish();
+    wait_packet(timed_id);
+    if (pkt_header_edge[timed_id % SLOTS] != timed_aligned + 1)
+      fail($sformatf("the timed write's header came at ring edge %0d, expected %0d",
+                     pkt_header_edge[timed_id % SLOTS], timed_aligned + 1));
+    drain();
+    if (sb_timed_edge >= 0)
+      fail($sformatf("the scoreboard did not take the timed write due at edge %0d", sb_timed_edge));
+  endtask
+
+  // Planned frame on the I half of one port whose lane result loads at the given edge, pushed just
+  // after a clk edge
+  function automatic void sat_frame_at(input int port, input int total, input longint lane_edge);
+    int gap;
+    sat_plan(port, 1'b0, total, 0);
+    gap = int'(lane_edge - (LANE_LOAD - 1) - port - next_stream_edge()) - 7;
+    if (gap < 0)
+      fail($sformatf("no frame loads port %0d's lane result as early as edge %0d", port, lane_edge));
+    stream.idle((gap < 0) ? 0 : gap);
+    sat_push();
+  endfunction
+
+  // A clearing write against a clip on one port at the edge at which the write is taken, and
+  // against one an edge earlier. That edge is first shown on CONTROL, whose write passes the same
+  // crossing. The scaler still takes the old OUT_SHIFT at it and the new one an edge later.
+  task automatic sat_taken(input int port, input real lead);
+    longint taken;
+    int     want;
+
+    for (int later = 0; later < 2; later++) begin
+      set_control(1'b1, 0);
+      timed_write(1'b1, control_word(1'b1, 1), lead, taken);
+      sat_frame_at(0, SAT_SHIFTED, taken + later + 2);
+      timed_finish();
+      want = (later != 0) ? scale(SAT_SHIFTED, 1) : SAT_SHIFTED;
+      if (sb_sum_i[0] != SAT_SHIFTED || sext16(sb_last_out[31:16]) != want)
+        fail($sformatf("port 0 summed %0d and read %0d with the scaler taking OUT_SHIFT %0d edges after the CONTROL write, planned %0d and %0d",
+                       sb_sum_i[0], sext16(sb_last_out[31:16]), later, SAT_SHIFTED, want));
+    end
+    set_control(1'b1, 0);
+
+    for (int later = 0; later < 2; later++) begin
+      timed_write(1'b0, 64'(clip_flags(port)), lead, taken);
+      sat_frame_at(port, fit_above(0) + 1, taken - 1 + longint'(later));
+      timed_finish();
+      sat_read((later != 0) ? clip_flags(port) : '0);
+      if (op_result[6:2] != ((later != 0) ? clip_flags(port) : 7'h0) >> 2)
+        fail($sformatf("a clip on port %0d %0s the edge at which its clearing write is taken left the clip flags at %b",
+                       port, (later != 0) ? "at" : "one before", op_result[6:2]));
+      if (later != 0) begin
+        sat_write(clip_flags(port));
+        sat_read('0);
+      end
+    end
+  endtask
+
+  // One read of STATUS against a clip on one port, with its header presented the given number of
+  // ring cycles ahead of the bound. The bound is the first ring cycle that begins 12 ring periods
+  // or more after the clk edge that sets the flags. A read at the bound must show them, an
+  // earlier one may, and none may show them before that edge.
+  int bound_reads;
+  int bound_shown_most;
+  int bound_hidden_least;
+
+  task automatic sat_bound(input int port, input int ahead);
+    longint clip_edge;
+    longint bound;
+    longint header;
+    real    clip_time;
+    int     id;
+    bit     shown;
+
+    wait_cycles(random_range(0, 7));
+    clip_edge = cycle + 40;
+    sat_frame_at(port, (ahead % 2 == 0) ? fit_above(0) + 1 : fit_below(0) - 1, clip_edge);
+    clip_time = clk_rise + real'(clip_edge - cycle) * 2.0 * clk_half;
+    bound     = ring_edge + longint'($ceil((clip_time + real'(BOUND_CYCLES) * RING_PERIOD - ring_rise) / RING_PERIOD));
+    header    = bound - longint'(ahead);
+    if (header <= ring_edge)
+      fail($sformatf("a read header cannot be placed %0d ring cycles ahead of the bound", ahead));
+    wait_ring_edge(header);
+    send_packet(1'b0, 0, A_STATUS, '0, K_ACCEPT, 64'(sb_top_status & ~clip_flags(port)),
+                TOP_STATUS_BITS & ~64'(clip_flags(port)), id);
+    wait_packet(id);
+    if (pkt_header_edge[id % SLOTS] != header + 1)
+      fail($sformatf("the read's header was taken at ring edge %0d, planned %0d", pkt_header_edge[id % SLOTS],
+                     header + 1));
+    shown = op_result[2];
+    if (op_result[3 + port] != shown)
+      fail($sformatf("a read %0d ring cycles ahead of the bound shows OUT_SATURATED %b and port %0d's PORT_SATURATED %b",
+                     ahead, shown, port, op_result[3 + port]));
+    if (shown && pkt_byte2_cycle[id % SLOTS] < clip_edge)
+      fail($sformatf("a read whose byte 2 passed at clk edge %0d shows a clip that loads at edge %0d",
+                     pkt_byte2_cycle[id % SLOTS], clip_edge));
+    if (ahead == 0 && !shown)
+      fail($sformatf("a read whose header entered ring_in 12 ring periods after the clip on port %0d did not show it",
+                     port));
+    if (shown && ahead > bound_shown_most)
+      bound_shown_most = ahead;
+    if (!shown && ahead < bound_hidden_least)
+      bound_hidden_least = ahead;
+    bound_reads++;
+    drain();
+    sat_read(clip_flags(port));
+    sat_write(clip_flags(port));
+    sat_read('0);
+  endtask
+
   task automatic test_saturation();
     int     id;
     int     fit;
@@ -2575,6 +2782,7 @@
     bit     late;
     real    rise;
     bit     q_half;
+    logic [6:0] held;
 
     core_early = 0;
     ring_early = 0;
@@ -2584,15 +2792,16 @@
     load_words(0, 0, 32, profile);
     set_flag(0, K_ACCEPT);
     sat_start();
-    sat_read(1'b0);
+    sat_read('0);
     for (int shift = 0; shift < 4; shift++)
       if (saturates(fit_above(shift), shift) || !saturates(fit_above(shift) + 1, shift) ||
           saturates(fit_below(shift), shift) || !saturates(fit_below(shift) - 1, shift))
         fail($sformatf("the limits at shift %0d are not where the bench places them", shift));
 
     // Each port in turn, in I and in Q, above and below the range, at shifts 0 and 1: the
-    // limit itself leaves the flag clear, one step past it sets the flag, which then holds
-    // through a frame that fits and a write of 0, and a write of 1 clears it
+    // limit itself leaves the flags clear, one step past it sets OUT_SATURATED and the port's
+    // own PORT_SATURATED bit alone, which then hold through a frame that fits and a write of 0
+    // to both, and a write of 1 clears each one without the other
     for (int shift = 0; shift < 2; shift++) begin
       set_control(1'b1, shift);
       for (int port = 0; port < PORTS; port++) begin
@@ -2602,14 +2811,22 @@
             fit    = (below != 0) ? fit_below(shift) : fit_above(shift);
             clip   = (below != 0) ? fit - 1 : fit + 1;
             sat_frame(port, q_half, fit);
-            sat_read(1'b0);
+            sat_read('0);
             sat_frame(port, q_half, clip);
-            sat_read(1'b1);
+            sat_read(clip_flags(port));
             sat_frame(port, q_half, fit);
-            sat_write(((port + half + below) % 2 == 0) ? 3'h0 : 3'h3);
-            sat_read(1'b1);
-            sat_write(3'h4);
-            sat_read(1'b0);
+            sat_write(((port + half + below) % 2 == 0) ? 7'h00 : 7'h7B & ~(7'h8 << port));
+            sat_read(clip_flags(port));
+            if (below != 0) begin
+              sat_write(7'h8 << port);
+              sat_read(7'h4);
+              sat_write(7'h4);
+            end else begin
+              sat_write(7'h4);
+              sat_read(7'h8 << port);
+              sat_write(7'h8 << port);
+            end
+            sat_read('0);
           end
         end
       end
@@ -2622,7 +2839,7 @@
         for (int half = 0; half < 2; half++)
           for (int below = 0; below < 2; below++)
             sat_frame(port, 1'(half), (below != 0) ? -80000 : 80000);
-      sat_read(1'b0);
+      sat_read('0);
     end
 
     // A clip in the cycle in which a clearing write takes effect keeps the flag: the clip is
@@ -2630,18 +2847,36 @@
     set_control(1'b1, 0);
     for (int round = 0; round < PORTS; round++) begin
       sat_meet(round, 0.6 + 2.0 * real'(round), first_kept);
-      $display("saturation: a clip on port %0d from %0d cycles after the clearing write's status byte keeps the flag (ring edge %0.1f ns after a clk edge)",
+      $display("saturation: a clip on port %0d from %0d cycles after the clearing write's status byte keeps the flags (ring edge %0.1f ns after a clk edge)",
                round, first_kept, 0.6 + 2.0 * real'(round));
     end
     check_status_all();
 
+    // A clip at the edge at which its clearing write is taken keeps the flags, in the same four
+    // clock phases
+    for (int round = 0; round < PORTS; round++)
+      sat_taken(round, 0.6 + 2.0 * real'(round));
+
+    // Reads against the 12-cycle bound, one ring cycle at a time on every port, then more at
+    // the bound alone
+    bound_reads        = 0;
+    bound_shown_most   = -1;
+    bound_hidden_least = BOUND_AHEAD + 1;
+    for (int trial = 0; trial < PORTS * (BOUND_AHEAD + 1); trial++)
+      sat_bound(trial % PORTS, BOUND_AHEAD - trial / PORTS);
+    for (int trial = 0; trial < BOUND_EXTRA; trial++)
+      sat_bound(trial % PORTS, 0);
+    $display("saturation: %0d reads against the 12-cycle bound, the flags shown from %0d ring cycles ahead of it and missing at %0d ahead",
+             bound_reads, bound_shown_most, bound_hidden_least);
+    check_status_all();
+
     // A core reset alone clears the flag. A read is sent in ring cycle 0 to 7 after the first
     // ring edge after rst_n rises, then one more behind it: any read accepted shows the flag
     // clear, and a read whose byte 2 passes 8 ring cycles after rst_n rises or later is accepted
     for (int trial = 0; trial < 8; trial++) begin
       q_half = 1'(trial % 2);
       sat_frame(trial % PORTS, q_half, (trial < 4) ? fit_above(0) + 1 : fit_below(0) - 1);
-      sat_read(1'b1);
+      sat_read(clip_flags(trial % PORTS));
       core_reset_on();
       #(RESET_MINIMUM);
       sync_ring();
@@ -2652,40 +2887,44 @@
       fill = int'($ceil((rise + CORE_READ_BY - ring_rise) / RING_PERIOD)) - 2;
       late = (trial >= fill);
       ring_fill(trial);
-      send_packet(1'b0, 0, A_STATUS, '0, late ? K_ACCEPT : K_EITHER, 64'h0, 64'h7, id);
+      send_packet(1'b0, 0, A_STATUS, '0, late ? K_ACCEPT : K_EITHER, 64'h0, TOP_STATUS_BITS, id);
       wait_packet(id);
       if (op_accepted && !late)
         core_early++;
-      read_reg(0, A_STATUS, 64'h0, 64'h7, K_ACCEPT);
+      read_reg(0, A_STATUS, 64'h0, TOP_STATUS_BITS, K_ACCEPT);
       sat_start();
     end
     check_status_all();
 
-    // A ring reset alone keeps the flag, set before the reset or by a clip while the ring is
-    // held: every accepted read from the first header the ring takes shows it, and one whose
-    // byte 2 passes in cycle 13 after edge 1 or later is accepted
+    // A ring reset alone keeps the flags, set before the reset or by a clip while the ring is
+    // held: every accepted read from the first header the ring takes shows them, and one whose
+    // byte 2 passes in cycle 13 after edge 1 or later is accepted. Each port's bit is held
+    // through one reset at least.
     sat_frame(0, 1'b0, fit_above(0) + 1);
-    sat_read(1'b1);
+    held = clip_flags(0);
+    sat_read(held);
     for (int header = 2; header + 2 <= RING_READ_BY; header++) begin
       if (header % 2 == 1) begin
-        sat_write(3'h4);
-        sat_read(1'b0);
+        sat_write(7'h7C);
+        sat_read('0);
       end
       ring_reset_on();
       repeat (3)
         sync_ring();
       if (header % 2 == 1) begin
-        sat_plan(header % PORTS, 1'(header / 2 % 2), fit_below(0) - 1, 0);
+        sat_plan(header / 2 % PORTS, 1'(header / 2 % 2), fit_below(0) - 1, 0);
         sat_push();
+        held = clip_flags(header / 2 % PORTS);
       end
       #(RESET_MINIMUM);
       sync_ring();
       ring_reset_off();
-      if (!sb_top_status[2])
-        fail("the scoreboard lost OUT_SATURATED in a ring reset");
+      if (sb_top_status[6:2] != held[6:2])
+        fail($sformatf("the scoreboard holds clip flags %b after a ring reset, the test expects %b",
+                       sb_top_status[6:2], held[6:2]));
       ring_fill(header);
       late = (header + 2 >= RING_READ_BY);
-      send_packet(1'b0, 0, A_STATUS, '0, late ? K_ACCEPT : K_EITHER, 64'(sb_top_status), 64'h7, id);
+      send_packet(1'b0, 0, A_STATUS, '0, late ? K_ACCEPT : K_EITHER, 64'(sb_top_status), TOP_STATUS_BITS, id);
       wait_packet(id);
       if (op_accepted && !late)
         ring_early++;
@@ -2727,10 +2966,10 @@
         sat_frames++;
         if (shift == 2) begin
           sat_clips++;
-          sat_read(1'b1);
-          sat_write(3'h4);
+          sat_read(7'h7C);
+          sat_write(7'h7C);
         end
-        sat_read(1'b0);
+        sat_read('0);
       end
     end
     check_status_all();
