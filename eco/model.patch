Release 1.4 model: PORT_SATURATED[3:0] (STATUS bits 6:3) of the top, and each case's status word

diff -ru a/model/cae_model.py b/model/cae_model.py
--- a/model/cae_model.py
+++ b/model/cae_model.py
@@ -198,6 +198,7 @@
         self.load_aborted = False
         self.frame_dropped = False
         self.out_saturated = False
+        self.port_saturated = [False] * PORTS
         self.saturations = []
         self.slice_status = [0] * SLICES
         self.outputs = []
@@ -230,7 +231,10 @@
         return value
 
     def top_status(self):
-        return int(self.load_aborted) | (int(self.frame_dropped) << 1) | (int(self.out_saturated) << 2)
+        value = int(self.load_aborted) | (int(self.frame_dropped) << 1) | (int(self.out_saturated) << 2)
+        for p in range(PORTS):
+            value |= int(self.port_saturated[p]) << (3 + p)
+        return value
 
     # One clk edge
 
@@ -331,10 +335,12 @@
             sums[p][1] += gq
         ports = [(scale(i, self.out_shift), scale(q, self.out_shift)) for i, q in sums]
 
-        # OUT_SATURATED is set at the edge at which the clipped port's lane result loads
+        # OUT_SATURATED and the port's own PORT_SATURATED bit are set at the edge at which the
+        # clipped port's lane result loads
         for p, (i, q) in enumerate(sums):
             if saturates(i, self.out_shift) or saturates(q, self.out_shift):
                 self.out_saturated = True
+                self.port_saturated[p] = True
                 self.saturations.append((edge + LANE_LOAD + p, p))
         self.windows.append({"edge": edge, "window": n, "contributions": contributions,
                              "commit": commit is not None})
@@ -457,10 +463,33 @@
                 engine.clock(edge, True, tag, pack_sample(0, q))
         word = engine.outputs[6][1]
         expect("port 1 Q at the limit, level %d" % level, signed(word >> 32, 16), 32767)
-        expect("OUT_SATURATED, level %d" % level, engine.top_status() >> 2, int(clipped))
+        expect("OUT_SATURATED, level %d" % level, (engine.top_status() >> 2) & 1, int(clipped))
+        expect("PORT_SATURATED, level %d" % level, engine.top_status() >> 3, 0x2 if clipped else 0)
         expect("OUT_SATURATED edge, level %d" % level, engine.saturations,
                [(engine.windows[6]["edge"] + LANE_LOAD + 1, 1)] if clipped else [])
 
+    # Port 3's I sum below the range at shift 1: five full-gain streams at -2048 give -16360
+    # each, -81800 in all, which rounds to -40900 and clips. Port 2 takes the same streams at
+    # gain 511, -40860 in all, which halves to -20430 and fits.
+    engine = Engine(512)
+    for stream in range(5):
+        engine.sram[0][stream * PORTS + 3] = pack_profile(0, 0, 0, 1023)
+        engine.sram[0][stream * PORTS + 2] = pack_profile(0, 0, 0, 511)
+    engine.loaded[0] = True
+    engine.seq_enable = True
+    engine.out_shift = 1
+    engine.step_frames = 1000
+    edge = 0
+    for n in range(7):
+        for tag in range(8):
+            edge += 1
+            i = -2048 if (n == 6 and tag < 5) else 0
+            engine.clock(edge, True, tag, pack_sample(i, 0))
+    word = engine.outputs[6][1]
+    expect("port 3 I below the range", (signed(word >> 112, 16), signed(word >> 80, 16)), (-32768, -20430))
+    expect("PORT_SATURATED of port 3 alone", engine.top_status(), 0x44)
+    expect("PORT_SATURATED edge of port 3", engine.saturations, [(engine.windows[6]["edge"] + LANE_LOAD + 3, 3)])
+
     failed = [c for c in checks if not c[1]]
     for name, ok, got, want in checks:
         if not ok:
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -219,7 +219,7 @@
               [(edge << 128) | word for edge, word in engine.outputs])
 
     # Settings and the state expected after the last output. The top's status word keeps bits
-    # 1:0, as in release 1.1; the bench checks OUT_SATURATED (bit 2) with its own scoreboard.
+    # 1:0, as in release 1.1, and the whole word goes to a file of its own.
     config = [
         len(stimulus),
         len(engine.outputs),
@@ -235,6 +235,7 @@
         len(probe_table),
     ] + probe_table
     write_hex(os.path.join(folder, name + "_config.hex"), 32, config)
+    write_hex(os.path.join(folder, "%s_status_%d.hex" % (name, entries)), 32, [engine.top_status()])
 
 
 def main():
