diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -43,6 +43,7 @@
     directory.mkdir(parents=True, exist_ok=True)
 
     stim, cfg, clean, outcycle, weights, errors = [], [], [], [], [], []
+    clip, clip_register = [], []
     for stream, result in zip(streams, results):
         stim.extend(stim_lines(stream.slots))
         cfg.extend(hexword(f, 16) + hexword(a, 16) + hexword(d, 32)
@@ -51,12 +52,16 @@
         outcycle.extend(hexword(c.out_cycle, 32) for c in result.clean)
         weights.extend(hexword(w, 32) for w in result.weights)
         errors.append(hexword(result.errors, 32))
+        clip.extend(hexword(c.clipped, 4) for c in result.clean)
+        clip_register.append(hexword(result.clip, 32))
     write_lines(directory / "stim.hex", stim)
     write_lines(directory / "cfg.hex", cfg)
     write_lines(directory / "clean.hex", clean)
     write_lines(directory / "outcycle.hex", outcycle)
     write_lines(directory / "weights.hex", weights)
     write_lines(directory / "errors.hex", errors)
+    write_lines(directory / "clip.hex", clip)
+    write_lines(directory / "clipreg.hex", clip_register)
     write_lines(directory / "counts.hex", [hexword(len(stim), 32), hexword(len(cfg), 32),
                                            hexword(len(clean), 32)])
     if isinstance(case, cases.StreamSet):
@@ -85,10 +90,11 @@
     hits = ", ".join(f"{p} {tally[p]}" for p in lm.SAT_POINTS if tally[p]) or "none"
     errors = "/".join(sorted({f"0x{result.errors:02x}" for result in results}))
     count = f"{len(streams)} streams, " if len(streams) > 1 else ""
+    clipped = sum(1 for result in results for sample in result.clean if sample.clipped)
     return (f"{name}: {count}{sum(len(s.slots) for s in streams)} slots, "
             f"{sum(len(r.frames) for r in results)} frames, "
             f"{sum(len(s.writes) for s in streams)} writes, {sum(len(r.clean) for r in results)} clean, "
-            f"errors {errors}, saturated: {hits}")
+            f"{clipped} clipped, errors {errors}, saturated: {hits}")
 
 
 def main():
diff -ruN a/model/lubin_model.py b/model/lubin_model.py
--- a/model/lubin_model.py
+++ b/model/lubin_model.py
@@ -32,6 +32,9 @@
 REF_EXTRA = 1 << 3
 RESYNC = 1 << 4
 
+CLIP_BIT = 1 << 16
+COUNT_MAX = 0xFFFF
+
 # Quantization points in data-path order, as named in the number-format table.
 SAT_POINTS = ("m2", "m4", "b3", "b5", "u", "T", "X", "d", "w", "e", "mu_e",
               "T_inv", "p", "A", "clean")
@@ -62,6 +65,11 @@
     return -(1 << (bits - 1)) <= value < (1 << (bits - 1))
 
 
+def clipped_parts(pair, bits):
+    """Bit 0 for I and bit 1 for Q where the part does not fit s<bits>."""
+    return sum(1 << n for n, value in enumerate(pair) if not fits(value, bits))
+
+
 class Tally(Counter):
     """Counts the values that each quantization point clamped."""
 
@@ -244,6 +252,35 @@
     band_out: list              # E_b
     inverse: list               # z[0..15]
     clean: list                 # (t, (i, q))
+    clipped: list = field(default_factory=list)     # clipped_parts per clean sample
+
+
+# CLIP REGISTER
+
+class ClipRegister:
+    """CLIP: a sticky clip bit and a count of clipped clean samples that stops at 0xFFFF."""
+
+    def __init__(self):
+        self.clip = 0
+        self.count = 0
+
+    def edge(self, clipped=False, write=None):
+        """One clk edge, with a clipped sample counted and a write taking effect at it.
+
+        A clipped sample at the edge of a clearing write wins, as a new event
+        does in ERRORS, so the count restarts at one.
+        """
+        clear = write is not None and bool(write & CLIP_BIT)
+        if clipped:
+            self.clip = 1
+            self.count = 1 if clear else min(self.count + 1, COUNT_MAX)
+        elif clear:
+            self.clip = 0
+            self.count = 0
+
+    @property
+    def value(self):
+        return self.clip << 16 | self.count
 
 
 class Core:
@@ -308,10 +345,12 @@
             q = (t - DELAY_LINE) % BANDS
             product = self.tally.sat_pair("p", rnd_pair((G[n] * z[q][0], G[n] * z[q][1]), 13), 20)
             self.overlap[t] = self.tally.sat_pair("A", add(self.overlap.get(t, (0, 0)), product), 20)
-        clean = []
+        clean, clipped = [], []
         for t in range(last, last + FRAME):
-            clean.append((t, self.tally.sat_pair("clean", rnd_pair(self.overlap.pop(t), 2), 16)))
-        return z, clean
+            value = rnd_pair(self.overlap.pop(t), 2)
+            clipped.append(clipped_parts(value, 16))
+            clean.append((t, self.tally.sat_pair("clean", value, 16)))
+        return z, clean, clipped
 
     def process_frame(self, samples, config):
         """samples: twelve (ref, rx) pairs of the frame, in slot order."""
@@ -339,9 +378,9 @@
             band_out.append(out)
             traces.append(trace)
 
-        z, clean = self.synthesis(band_out, last)
+        z, clean, clipped = self.synthesis(band_out, last)
         self.frame += 1
-        return FrameTrace(m, sums, bands, traces, band_out, z, clean)
+        return FrameTrace(m, sums, bands, traces, band_out, z, clean, clipped)
 
     def weight_words(self):
         """The WEIGHT registers in address order: band, tap (0..3), term."""
@@ -456,6 +495,7 @@
     value: tuple
     source_cycle: int           # strobe of receive sample t - 63, or -1
     out_cycle: int              # clean_valid cycle
+    clipped: int = 0            # clipped_parts of the value before its output clip
 
 
 @dataclass
@@ -467,6 +507,7 @@
     errors: int
     tally: Tally
     configs: list               # active Config per frame
+    clip: int = 0               # CLIP after the stream
 
 
 def run(slots, writes=(), taps=TAPS):
@@ -493,6 +534,12 @@
         for n, (t, value) in enumerate(trace.clean):
             source = t - DELAY_LINE
             clean.append(CleanSample(t, value, strobe_cycles[source] if source >= 0 else -1,
-                                     last_strobe + CLEAN_OFFSET + SLOT_CYCLES * n))
+                                     last_strobe + CLEAN_OFFSET + SLOT_CYCLES * n, trace.clipped[n]))
 
-    return Result(timeline, traces, clean, core.weight_words(), timeline.errors, core.tally, configs)
+    # Every clean sample is counted at its own clk edge, and no write clears
+    # CLIP during a stream.
+    register = ClipRegister()
+    for sample in clean:
+        register.edge(clipped=bool(sample.clipped))
+    return Result(timeline, traces, clean, core.weight_words(), timeline.errors, core.tally, configs,
+                  register.value)
diff -ruN a/model/tests/test_model.py b/model/tests/test_model.py
--- a/model/tests/test_model.py
+++ b/model/tests/test_model.py
@@ -138,3 +138,55 @@
     config.write(lm.ADDR_DELAY + 4, 31)
     config.write(lm.ADDR_DELAY + 8, 0x25)
     assert config.delay[1] == 28 and config.delay[2] == 5
+
+
+# CLIP REGISTER
+
+def test_clip_register_counts_and_clears():
+    register = lm.ClipRegister()
+    register.edge()
+    assert register.value == 0
+    for _ in range(3):
+        register.edge(clipped=True)
+    assert register.value == 0x10003
+    register.edge(write=0xFFFEFFFF)
+    assert register.value == 0x10003
+    register.edge(write=lm.CLIP_BIT)
+    assert register.value == 0
+    register.edge(clipped=True)
+    register.edge(clipped=True, write=lm.CLIP_BIT)
+    assert register.value == 0x10001
+    register.edge(clipped=True, write=0x0000FFFF)
+    assert register.value == 0x10002
+
+
+def test_clip_count_stops_at_its_limit():
+    register = lm.ClipRegister()
+    for _ in range(lm.COUNT_MAX + 3):
+        register.edge(clipped=True)
+    assert register.value == 0x1FFFF
+    register.edge(write=lm.CLIP_BIT)
+    assert register.value == 0
+
+
+def test_clipped_parts():
+    assert lm.clipped_parts((32767, -32768), 16) == 0
+    assert lm.clipped_parts((32768, 0), 16) == 1
+    assert lm.clipped_parts((0, -32769), 16) == 2
+    assert lm.clipped_parts((-40000, 40000), 16) == 3
+
+
+def test_clip_count_of_a_stream():
+    """Every part clamped at the clean point is flagged, and CLIP counts samples, not parts."""
+    import cases
+    case = cases.saturate()
+    result = lm.run(case.slots, case.writes, case.taps)
+    flagged = [sample for sample in result.clean if sample.clipped]
+    assert sum(bin(sample.clipped).count("1") for sample in flagged) == result.tally["clean"]
+    assert any(sample.clipped == 3 for sample in flagged)
+    for sample in flagged:
+        for part in range(2):
+            if sample.clipped >> part & 1:
+                assert sample.value[part] in (32767, -32768)
+    assert result.clip == 1 << 16 | len(flagged)
+    assert lm.run([lm.Slot() for _ in range(24)] + [lm.Slot(rx_valid=0, ref_valid=0)] * 12).clip == 0
