Release 1.2: OUT_SATURATED, STATUS bit 2 of the top

diff -ru a/rtl/top/aggregator.sv b/rtl/top/aggregator.sv
--- a/rtl/top/aggregator.sv
+++ b/rtl/top/aggregator.sv
@@ -46,6 +46,7 @@
   logic [15:0]      step_frames;
   logic [5:0]       seq_status;
   logic             load_aborted;
+  logic             out_clipped;
   logic [1:0]       loaded;
   logic [1:0]       release_request;
   logic [1:0]       sram_read;
@@ -257,7 +258,8 @@
     .out_shift   (out_shift),
     .results     (results),
     .out_data    (out_data),
-    .out_valid   (out_valid)
+    .out_valid   (out_valid),
+    .out_clipped (out_clipped)
   );
 
   // Trajectory sequencer and profile SRAMs
@@ -329,6 +331,7 @@
     .seq_status      (seq_status),
     .load_aborted    (load_aborted),
     .frame_dropped   (frame_drop),
+    .out_clipped     (out_clipped),
     .loaded          (loaded),
     .release_request (release_request),
     .sram_write      (sram_write),
diff -ru a/rtl/top/output_scaler.sv b/rtl/top/output_scaler.sv
--- a/rtl/top/output_scaler.sv
+++ b/rtl/top/output_scaler.sv
@@ -11,7 +11,8 @@
   input  logic [1:0]   out_shift,
   input  logic [151:0] results,
   output logic [127:0] out_data,
-  output logic [3:0]   out_valid
+  output logic [3:0]   out_valid,
+  output logic         out_clipped
 );
 
   logic [5:0]         schedule;
@@ -92,6 +93,13 @@
 
   assign saturated = {saturate(scaled_i), saturate(scaled_q)};
 
+  // Clip event, in the cycle in which a lane result loads
+  function automatic logic outside(input logic [18:0] value);
+    return !(value[18:15] == 4'b0000 || value[18:15] == 4'b1111);
+  endfunction
+
+  assign out_clipped = (|schedule[4:1]) && (outside(scaled_i) || outside(scaled_q));
+
   // Each port's lane result loads only when that port is in stage 2, so
   // each one is clocked through a gate that opens in that cycle alone.
   for (genvar p = 0; p < 4; p++) begin : lane_set
diff -ru a/rtl/top/ring_controller.sv b/rtl/top/ring_controller.sv
--- a/rtl/top/ring_controller.sv
+++ b/rtl/top/ring_controller.sv
@@ -23,6 +23,7 @@
   input  logic [5:0]  seq_status,
   input  logic        load_aborted,
   input  logic        frame_dropped,
+  input  logic        out_clipped,
   output logic [1:0]  loaded,
   input  logic [1:0]  release_request,
   output logic [1:0]  sram_write,
@@ -50,7 +51,7 @@
   logic        write_accept;
   logic        core_ready;
   logic        mirror_ready;
-  logic [26:0] mirror;
+  logic [27:0] mirror;
   logic        mirror_valid;
   logic        crossing_idle;
   logic        core_register;
@@ -69,8 +70,8 @@
   logic        register_write;
   logic        step_frames_write;
   logic        step_frames_clk;
-  logic [1:0]  status_clear;
-  logic [1:0]  status;
+  logic [2:0]  status_clear;
+  logic [2:0]  status;
 
   ring_packet u_packet (
     .ring_clk      (ring_clk),
@@ -136,7 +137,7 @@
       end
       STATUS_ADDRESS: begin
         read_accept = mirror_ready;
-        read_value  = {62'h0, mirror[26:25]};
+        read_value  = {61'h0, mirror[27:25]};
       end
       default: begin
         read_accept = 1'b0;
@@ -247,19 +248,19 @@
   end
 
   // STATUS, an event in the clearing cycle wins
-  assign status_clear = (register_write && (word_address[7:0] == STATUS_ADDRESS[7:0])) ? word_data[1:0] : 2'b00;
+  assign status_clear = (register_write && (word_address[7:0] == STATUS_ADDRESS[7:0])) ? word_data[2:0] : 3'b000;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      status <= 2'b00;
+      status <= 3'b000;
     end else begin
-      status <= (status & ~status_clear) | {frame_dropped, load_aborted};
+      status <= (status & ~status_clear) | {out_clipped, frame_dropped, load_aborted};
     end
   end
 
   // Core to ring status mirror
   status_crossing #(
-    .WIDTH (27)
+    .WIDTH (28)
   ) u_status_crossing (
     .clk         (clk),
     .rst_n       (rst_n),
