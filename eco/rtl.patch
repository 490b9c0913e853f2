Release 1.4: PORT_SATURATED[3:0], STATUS bits 6:3 of the top, one clip flag per port

diff -ru a/rtl/top/aggregator.sv b/rtl/top/aggregator.sv
--- a/rtl/top/aggregator.sv
+++ b/rtl/top/aggregator.sv
@@ -47,6 +47,7 @@
   logic [5:0]       seq_status;
   logic             load_aborted;
   logic             out_clipped;
+  logic [3:0]       port_clipped;
   logic [1:0]       loaded;
   logic [1:0]       release_request;
   logic [1:0]       sram_read;
@@ -259,7 +260,8 @@
     .results     (results),
     .out_data    (out_data),
     .out_valid   (out_valid),
-    .out_clipped (out_clipped)
+    .out_clipped (out_clipped),
+    .out_port_clipped (port_clipped)
   );
 
   // Trajectory sequencer and profile SRAMs
@@ -332,6 +334,7 @@
     .load_aborted    (load_aborted),
     .frame_dropped   (frame_drop),
     .out_clipped     (out_clipped),
+    .port_clipped    (port_clipped),
     .loaded          (loaded),
     .release_request (release_request),
     .sram_write      (sram_write),
diff -ru a/rtl/top/output_scaler.sv b/rtl/top/output_scaler.sv
--- a/rtl/top/output_scaler.sv
+++ b/rtl/top/output_scaler.sv
@@ -12,7 +12,8 @@
   input  logic [151:0] results,
   output logic [127:0] out_data,
   output logic [3:0]   out_valid,
-  output logic         out_clipped
+  output logic         out_clipped,
+  output logic [3:0]   out_port_clipped
 );
 
   logic [5:0]         schedule;
@@ -100,6 +101,12 @@
 
   assign out_clipped = (|schedule[4:1]) && (outside(scaled_i) || outside(scaled_q));
 
+  // Clip event of each port, in the cycle in which that port's lane result
+  // loads (release 1.4)
+  for (genvar p = 0; p < 4; p++) begin : port_clip
+    assign out_port_clipped[p] = schedule[p+1] && (outside(scaled_i) || outside(scaled_q));
+  end
+
   // Each port's lane result loads only when that port is in stage 2, so
   // each one is clocked through a gate that opens in that cycle alone.
   for (genvar p = 0; p < 4; p++) begin : lane_set
diff -ru a/rtl/top/ring_controller.sv b/rtl/top/ring_controller.sv
--- a/rtl/top/ring_controller.sv
+++ b/rtl/top/ring_controller.sv
@@ -24,6 +24,7 @@
   input  logic        load_aborted,
   input  logic        frame_dropped,
   input  logic        out_clipped,
+  input  logic [3:0]  port_clipped,
   output logic [1:0]  loaded,
   input  logic [1:0]  release_request,
   output logic [1:0]  sram_write,
@@ -51,7 +52,7 @@
   logic        write_accept;
   logic        core_ready;
   logic        mirror_ready;
-  logic [27:0] mirror;
+  logic [31:0] mirror;
   logic        mirror_valid;
   logic        crossing_idle;
   logic        core_register;
@@ -70,8 +71,8 @@
   logic        register_write;
   logic        step_frames_write;
   logic        step_frames_clk;
-  logic [2:0]  status_clear;
-  logic [2:0]  status;
+  logic [6:0]  status_clear;
+  logic [6:0]  status;
 
   ring_packet u_packet (
     .ring_clk      (ring_clk),
@@ -137,7 +138,7 @@
       end
       STATUS_ADDRESS: begin
         read_accept = mirror_ready;
-        read_value  = {61'h0, mirror[27:25]};
+        read_value  = {57'h0, mirror[31:25]};
       end
       default: begin
         read_accept = 1'b0;
@@ -247,20 +248,21 @@
     end
   end
 
-  // STATUS, an event in the clearing cycle wins
-  assign status_clear = (register_write && (word_address[7:0] == STATUS_ADDRESS[7:0])) ? word_data[2:0] : 3'b000;
+  // STATUS, an event in the clearing cycle wins. Bits 6:3 are the clip
+  // flags of ports 3 to 0 (release 1.4).
+  assign status_clear = (register_write && (word_address[7:0] == STATUS_ADDRESS[7:0])) ? word_data[6:0] : 7'b0000000;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      status <= 3'b000;
+      status <= 7'b0000000;
     end else begin
-      status <= (status & ~status_clear) | {out_clipped, frame_dropped, load_aborted};
+      status <= (status & ~status_clear) | {port_clipped, out_clipped, frame_dropped, load_aborted};
     end
   end
 
   // Core to ring status mirror
   status_crossing #(
-    .WIDTH (28)
+    .WIDTH (32)
   ) u_status_crossing (
     .clk         (clk),
     .rst_n       (rst_n),
