Release 1.2 model: OUT_SATURATED (STATUS bit 2) of the top

diff -ru a/model/cae_model.py b/model/cae_model.py
--- a/model/cae_model.py
+++ b/model/cae_model.py
@@ -18,6 +18,7 @@
 DELAY_MAX = (1 << 24) - 1
 FRACTION_BITS = 14
 LATENCY = 26
+LANE_LOAD = 22
 COMMIT_OFFSET = 36
 FRAME_SPACING = 8
 MIN_STEP_FRAMES = 8
@@ -120,6 +121,13 @@
     return max(-32768, min(32767, value))
 
 
+def saturates(total, shift):
+    """True when scale() limits the sum because its shifted and rounded value lies outside 16 bits."""
+    half = 0 if shift == 0 else 1 << (shift - 1)
+    value = (total + half) >> shift
+    return not -32768 <= value <= 32767
+
+
 def contribution(history, n, delay, phase, gain, table):
     whole = delay >> FRACTION_BITS
     f = (delay >> 6) & 0xFF
@@ -189,6 +197,8 @@
         self.commit_edge = None
         self.load_aborted = False
         self.frame_dropped = False
+        self.out_saturated = False
+        self.saturations = []
         self.slice_status = [0] * SLICES
         self.outputs = []
         self.windows = []
@@ -220,7 +230,7 @@
         return value
 
     def top_status(self):
-        return int(self.load_aborted) | (int(self.frame_dropped) << 1)
+        return int(self.load_aborted) | (int(self.frame_dropped) << 1) | (int(self.out_saturated) << 2)
 
     # One clk edge
 
@@ -320,6 +330,12 @@
             sums[p][0] += gi
             sums[p][1] += gq
         ports = [(scale(i, self.out_shift), scale(q, self.out_shift)) for i, q in sums]
+
+        # OUT_SATURATED is set at the edge at which the clipped port's lane result loads
+        for p, (i, q) in enumerate(sums):
+            if saturates(i, self.out_shift) or saturates(q, self.out_shift):
+                self.out_saturated = True
+                self.saturations.append((edge + LANE_LOAD + p, p))
         self.windows.append({"edge": edge, "window": n, "contributions": contributions,
                              "commit": commit is not None})
         self.outputs.append((edge + LATENCY, pack_output(ports)))
@@ -362,6 +378,12 @@
     expect("scale -3 k1", scale(-3, 1), -1)
     expect("scale -3 k2", scale(-3, 2), -1)
     expect("scale 6 k2", scale(6, 2), 2)
+    expect("saturates at the limits",
+           [saturates(32767, 0), saturates(-32768, 0), saturates(65534, 1), saturates(-65537, 1),
+            saturates(131069, 2), saturates(-131074, 2)], [False] * 6)
+    expect("saturates past the limits",
+           [saturates(32768, 0), saturates(-32769, 0), saturates(65535, 1), saturates(-65538, 1),
+            saturates(131070, 2), saturates(-131075, 2)], [True] * 6)
 
     word = pack_profile(delay_code(1.5), -2048, 0x1234, 513)
     expect("profile fields", unpack_profile(word), (delay_code(1.5), -2048, 0x1234, 513))
@@ -418,6 +440,27 @@
     expect("ramp to zero", delays[5:], [4096, 2048, 0, 0, 0])
     expect("ramp clamp flagged", engine.slice_status, [0, 0, 8, 0])
 
+    # Port 1's Q sum at the top limit: two full-gain streams at 2047 give 16352 each, and a
+    # third at gain 4 adds 63 at level 2001 (32767, fits) or 64 at level 2047 (32768, clips)
+    for level, clipped in ((2001, False), (2047, True)):
+        engine = Engine(512)
+        for stream, gain in ((0, 1023), (1, 1023), (2, 4)):
+            engine.sram[0][stream * PORTS + 1] = pack_profile(0, 0, 0, gain)
+        engine.loaded[0] = True
+        engine.seq_enable = True
+        engine.step_frames = 1000
+        edge = 0
+        for n in range(7):
+            for tag in range(8):
+                edge += 1
+                q = (2047 if tag < 2 else level if tag == 2 else 0) if n == 6 else 0
+                engine.clock(edge, True, tag, pack_sample(0, q))
+        word = engine.outputs[6][1]
+        expect("port 1 Q at the limit, level %d" % level, signed(word >> 32, 16), 32767)
+        expect("OUT_SATURATED, level %d" % level, engine.top_status() >> 2, int(clipped))
+        expect("OUT_SATURATED edge, level %d" % level, engine.saturations,
+               [(engine.windows[6]["edge"] + LANE_LOAD + 1, 1)] if clipped else [])
+
     failed = [c for c in checks if not c[1]]
     for name, ok, got, want in checks:
         if not ok:
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -218,13 +218,14 @@
     write_hex(os.path.join(folder, "%s_expected_%d.hex" % (name, entries)), 160,
               [(edge << 128) | word for edge, word in engine.outputs])
 
-    # Settings and the state expected after the last output
+    # Settings and the state expected after the last output. The top's status word keeps bits
+    # 1:0, as in release 1.1; the bench checks OUT_SATURATED (bit 2) with its own scoreboard.
     config = [
         len(stimulus),
         len(engine.outputs),
         step_frames,
         out_shift,
-        engine.top_status(),
+        engine.top_status() & 0x3,
         engine.slice_status[0],
         engine.slice_status[1],
         engine.slice_status[2],
