diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -1,5 +1,6 @@
 """Stimulus of the test cases: port timelines and configuration writes."""
 
+import math
 import random
 from dataclasses import dataclass, field
 
@@ -302,6 +303,63 @@
     return Case("saturate", finish(slots), writes)
 
 
+# OUTPUT CLIP
+
+CORNERS = [(FULL, FULL), (-32768, -32768), (FULL, -32768), (-32768, FULL),
+           (FULL, 0), (0, -32768), (-32768, 0), (0, FULL)]
+
+
+def clipping(frames=160, spacing=4, seed=1010):
+    # Receive bursts beyond range, one to twelve slots at a full-scale corner,
+    # leave short runs of clipped clean samples about four frames apart, with
+    # idle stretches between them for register reads.
+    source = Source(seed)
+    reference, receive = echo_stream(source, frames * lm.FRAME, WORKLOAD_ECHO)
+    start = 6 * lm.FRAME
+    while start < (frames - 8) * lm.FRAME:
+        length = source.integer(1, 12)
+        value = source.choice(CORNERS)
+        receive[start:start + length] = [value] * length
+        start += spacing * lm.FRAME + source.integer(-3, 3)
+    return Case("clipping", finish(plain_slots(reference, receive)), running_config())
+
+
+def frank_tone(level):
+    """Sixteen band-centre tones with the phases of a Frank sequence, one period.
+
+    Its magnitude is 4 * level in every sample. The roots of unity come from
+    square roots, which every platform rounds alike.
+    """
+    quarter = [1, 1j, -1, -1j]
+    cos, sin = math.sqrt(2 + math.sqrt(2)) / 2, math.sqrt(2 - math.sqrt(2)) / 2     # of pi/8
+    half = math.sqrt(2) / 2
+    near = [complex(1, 0), complex(cos, sin), complex(half, half), complex(sin, cos)]
+    roots = [near[k % 4] * quarter[k // 4] for k in range(lm.BANDS)]
+    phases = [quarter[(b // 4) * (b % 4) % 4] * roots[2] for b in range(lm.BANDS)]
+    samples = []
+    for t in range(lm.BANDS):
+        total = 0j
+        for b in range(lm.BANDS):
+            total += phases[b] * roots[b * t % lm.BANDS]
+        samples.append((int(round(level * total.real)), int(round(level * total.imag))))
+    return samples
+
+
+def clip_stop(frames=5520, training=40):
+    # The kernel learns a weak reference against a loud receive, its weights
+    # are frozen, and the reference then rises to near full scale. Every band
+    # error saturates with the Frank phases, whose inverse transform has the
+    # same large magnitude in every sample, so every clean sample clips from
+    # about frame 45 on and the count passes 0xFFFF near the end.
+    weak, loud, receive = frank_tone(3000), frank_tone(8100), frank_tone(6000)
+    slots = []
+    for n in range(frames * lm.FRAME):
+        reference = weak if n < training * lm.FRAME else loud
+        slots.append(lm.Slot(reference[n % lm.BANDS], receive[n % lm.BANDS]))
+    writes = running_config(step=0xFFFF, delay=0) + [(training - 2, lm.ADDR_CTRL, 2)]
+    return Case("clipstop", finish(slots), writes)
+
+
 # RESTARTS
 
 @dataclass
@@ -376,4 +434,6 @@
     "saturate": saturate,
     "short": short,
     "restarts": restarts,
+    "clipping": clipping,
+    "clipstop": clip_stop,
 }
diff -ruN a/tb/lubin_nlec_tb.sv b/tb/lubin_nlec_tb.sv
--- a/tb/lubin_nlec_tb.sv
+++ b/tb/lubin_nlec_tb.sv
@@ -78,6 +78,7 @@
 
   `include "lubin_tb_apb.svh"
   `include "lubin_tb_stream.svh"
+  `include "lubin_tb_clip.svh"
 
   bit finished = 0;
 
@@ -187,6 +188,7 @@
     reg_expect(ADDR_ID, ID_VALUE, when);
     reg_expect(ADDR_STATUS, 32'd1, when);
     reg_expect(ADDR_ERRORS, 32'd0, when);
+    clip_expect(when);
     check_config_regs(when);
     for (int w = 0; w < 128; w++) begin
       reg_read(ADDR_WEIGHT + 12'(4 * w), data);
@@ -547,7 +549,7 @@
     logic [31:0] data;
     bit err;
     longint release_cycle;
-    logic [11:0] unmapped [] = '{12'h008, 12'h00C, 12'h01C, 12'h020, 12'h03C, 12'h0C0, 12'h0FC,
+    logic [11:0] unmapped [] = '{12'h008, 12'h00C, 12'h020, 12'h03C, 12'h0C0, 12'h0FC,
                                  12'h100, 12'h200, 12'h3FC, 12'h600, 12'h7FC, 12'h800, 12'hFFC,
                                  12'h001, 12'h002, 12'h003, 12'h005, 12'h011, 12'h016, 12'h01B,
                                  12'h041, 12'h07E, 12'h082, 12'h401, 12'h5FF};
@@ -565,6 +567,8 @@
     apb_checked(1'b1, ADDR_CTRL, 32'h3, 4'hF, data, err);
     apb_checked(1'b1, ADDR_BAND_EN, 32'h0, 4'hF, data, err);
     apb_checked(1'b1, ADDR_ERRORS, 32'h1F, 4'hF, data, err);
+    clip_write_word(32'h0001_0000);
+    clip_expect("during core reset");
     apb_checked(1'b1, ADDR_STEP + 8, 32'h1234, 4'hF, data, err);
     apb_checked(1'b1, ADDR_DELAY + 8, 32'h7, 4'hF, data, err);
     apb_checked(1'b0, ADDR_CTRL, 0, 4'hF, data, err);
@@ -596,6 +600,8 @@
         reg_write(ADDR_DELAY + 12'(4 * b), value ^ b);
       end
       check_config_regs($sformatf("with pattern %0d", pattern));
+      clip_write_word(value);
+      clip_expect($sformatf("with pattern %0d", pattern));
     end
 
     // Delay limit
@@ -607,6 +613,7 @@
     for (int strb = 0; strb < 15; strb++) begin
       apb_checked(1'b1, ADDR_CTRL, ~model_ctrl, 4'(strb), data, err);
       apb_checked(1'b1, ADDR_STEP + 12'(4 * strb), ~model_step[strb], 4'(strb), data, err);
+      clip_write_word(32'hFFFF_FFFF, 4'(strb));
     end
     foreach (unmapped[i]) apb_checked(1'b1, unmapped[i], $urandom, 4'hF, data, err);
     apb_checked(1'b1, ADDR_ID, 32'h0, 4'hF, data, err);
@@ -651,17 +658,20 @@
     void'($value$plusargs("cases=%s", case_root));
     $display("run %s, clk period %0.4f ns", test_name, period_ns);
     case (test_name)
-      "workload": begin
-        run_case("workload");
-        report_cycles_per_sample();
+      "workload", "saturate", "clip_stop": begin
+        run_clip_cases(test_name);
+        if (test_name == "workload") report_cycles_per_sample();
       end
-      "strobes", "resync", "bulkdelay", "config", "quiet", "saturate": run_case(test_name);
+      "strobes", "resync", "bulkdelay", "config", "quiet": run_case(test_name);
       "core_reset": begin
         run_core_reset();
         run_restarts();
       end
-      "apb_reset":  run_apb_reset();
-      "bridge":     run_bridge();
+      "apb_reset", "bridge": begin
+        if (test_name == "bridge") run_bridge();
+        else run_apb_reset();
+        clip_reset_sweep(test_name == "bridge");
+      end
       "phase":      run_phase();
       "registers":  run_registers();
       default: fail({"unknown run '", test_name, "'"});
diff -ruN a/tb/lubin_tb_apb.svh b/tb/lubin_tb_apb.svh
--- a/tb/lubin_tb_apb.svh
+++ b/tb/lubin_tb_apb.svh
@@ -5,6 +5,7 @@
 localparam logic [11:0] ADDR_CTRL    = 12'h010;
 localparam logic [11:0] ADDR_BAND_EN = 12'h014;
 localparam logic [11:0] ADDR_ERRORS  = 12'h018;
+localparam logic [11:0] ADDR_CLIP    = 12'h01C;
 localparam logic [11:0] ADDR_STEP    = 12'h040;
 localparam logic [11:0] ADDR_DELAY   = 12'h080;
 localparam logic [11:0] ADDR_WEIGHT  = 12'h400;
@@ -12,7 +13,7 @@
 localparam int          CORE_WAIT_MAX = 16;     // pclk wait states before a core access counts as hung
 
 typedef enum int {
-  REG_NONE, REG_ID, REG_STATUS, REG_CTRL, REG_BAND_EN, REG_ERRORS, REG_STEP, REG_DELAY, REG_WEIGHT
+  REG_NONE, REG_ID, REG_STATUS, REG_CTRL, REG_BAND_EN, REG_ERRORS, REG_STEP, REG_DELAY, REG_WEIGHT, REG_CLIP
 } reg_kind_t;
 
 function automatic reg_kind_t reg_kind(logic [11:0] addr);
@@ -22,6 +23,7 @@
   if (addr == ADDR_CTRL) return REG_CTRL;
   if (addr == ADDR_BAND_EN) return REG_BAND_EN;
   if (addr == ADDR_ERRORS) return REG_ERRORS;
+  if (addr == ADDR_CLIP) return REG_CLIP;
   if (addr >= 12'h040 && addr < 12'h080) return REG_STEP;
   if (addr >= 12'h080 && addr < 12'h0C0) return REG_DELAY;
   if (addr >= 12'h400 && addr < 12'h600) return REG_WEIGHT;
@@ -29,11 +31,11 @@
 endfunction
 
 function automatic bit reg_on_core(reg_kind_t kind);
-  return kind inside {REG_CTRL, REG_BAND_EN, REG_ERRORS, REG_STEP, REG_DELAY, REG_WEIGHT};
+  return kind inside {REG_CTRL, REG_BAND_EN, REG_ERRORS, REG_STEP, REG_DELAY, REG_WEIGHT, REG_CLIP};
 endfunction
 
 function automatic bit reg_writable(reg_kind_t kind);
-  return kind inside {REG_CTRL, REG_BAND_EN, REG_ERRORS, REG_STEP, REG_DELAY};
+  return kind inside {REG_CTRL, REG_BAND_EN, REG_ERRORS, REG_STEP, REG_DELAY, REG_CLIP};
 endfunction
 
 function automatic bit expect_error(bit write, logic [11:0] addr, logic [3:0] strb, bit ready);
@@ -67,6 +69,7 @@
     REG_BAND_EN: model_band_en = data & 32'hFFFF;
     REG_STEP:    model_step[addr[5:2]] = data & 32'hFFFF;
     REG_DELAY:   model_delay[addr[5:2]] = (data[4:0] > 5'd28) ? 32'd28 : {27'd0, data[4:0]};
+    REG_CLIP:    clip_write(data);
     default: ;
   endcase
 endfunction
diff -ruN a/tb/lubin_tb_clip.svh b/tb/lubin_tb_clip.svh
--- a/tb/lubin_tb_clip.svh
+++ b/tb/lubin_tb_clip.svh
@@ -0,0 +1,566 @@
+// CLIP VECTORS
+
+logic [3:0]  clip_mem    [CLEAN_MAX];  // clipped parts of each clean sample, bit 0 I, bit 1 Q
+logic [31:0] clipreg_mem [1];          // CLIP after the stream
+logic [3:0]  set_clip    [CLEAN_MAX];
+logic [31:0] set_clipreg [STREAM_MAX];
+
+task automatic clip_files(input string dir);
+  string files [2] = '{"clip.hex", "clipreg.hex"};
+  foreach (files[i])
+    if (!file_exists({dir, files[i]})) begin
+      fail({"missing vector file ", dir, files[i]});
+      finish_run();
+    end
+endtask
+
+task automatic load_clip(input string dir);
+  clip_files(dir);
+  if (n_clean > 0) $readmemh({dir, "clip.hex"}, clip_mem, 0, n_clean - 1);
+  $readmemh({dir, "clipreg.hex"}, clipreg_mem);
+endtask
+
+task automatic load_clip_set(input string dir, input int clean_total, input int streams);
+  clip_files(dir);
+  $readmemh({dir, "clip.hex"}, set_clip, 0, clean_total - 1);
+  $readmemh({dir, "clipreg.hex"}, set_clipreg, 0, streams - 1);
+endtask
+
+function automatic void select_clip(input int base, input int s);
+  for (int i = 0; i < n_clean; i++) clip_mem[i] = set_clip[base + i];
+  clipreg_mem[0] = set_clipreg[s];
+endfunction
+
+// CLIP MODEL
+
+// The register is kept as its value after one clk edge (the base) and the
+// clipped samples counted after it. Edges are numbered by the cyc that the
+// bench reads at them. A sample is counted at the edge at which clean_valid
+// rises, which is one before the edge at which the checker sees it.
+localparam int CLIP_COUNT_MAX = 'hFFFF;
+
+longint clip_events [$];        // counting edges of the armed stream's clipped samples, ascending
+longint clip_base_edge = 0;
+int     clip_base_count = 0;
+bit     clip_touched = 0;       // cleared or reset since the stream was armed
+real    clk_edge_time = 0.0;    // time and number of the last clk edge
+real    clk_period_seen = 1.0;
+longint clk_edge_index = 0;
+longint clip_p2_cycle = 0;      // first clk edge after P2 of the last access
+bit     clip_setup_seen = 0;
+
+// samples counted at or before an edge
+function automatic int clip_upto(longint at);
+  int low = 0, high = clip_events.size();
+  while (low < high) begin
+    int middle = (low + high) / 2;
+    if (clip_events[middle] <= at) low = middle + 1;
+    else high = middle;
+  end
+  return low;
+endfunction
+
+function automatic bit clip_event_at(longint at);
+  return clip_upto(at) != clip_upto(at - 1);
+endfunction
+
+function automatic int clip_count(longint at);
+  int count;
+  if (at < clip_base_edge) at = clip_base_edge;
+  count = clip_base_count + clip_upto(at) - clip_upto(clip_base_edge);
+  return count > CLIP_COUNT_MAX ? CLIP_COUNT_MAX : count;
+endfunction
+
+function automatic logic [31:0] clip_value(longint at);
+  int count = clip_count(at);
+  return {15'd0, count != 0, 16'(count)};
+endfunction
+
+// Called at the negedge that starts a stream, when every edge up to cyc - 1
+// has passed. What the earlier stream counted becomes the base.
+function automatic void clip_arm();
+  clip_base_count = clip_count(cyc - 1);
+  clip_base_edge = cyc - 1;
+  clip_events.delete();
+  clip_touched = 0;
+  if (exp_zero) return;
+  for (int k = 0; k < n_clean && k < exp_total; k++)
+    if (clip_mem[k] != 0)
+      clip_events.push_back(exp_start + frame_start[k / 12] + FIRST_OUT + 5 * (k % 12) - 1);
+endfunction
+
+// A write with bit 16 set clears the register at the fourth clk edge after
+// P2, where the core takes a write from the bridge. A clipped sample
+// counted at that edge wins.
+function automatic void clip_write(input logic [31:0] data);
+  longint at = clip_p2_cycle + 3;
+  if (!data[16]) return;
+  clip_base_count = clip_event_at(at) ? 1 : 0;
+  clip_base_edge = at;
+  clip_touched = 1;
+endfunction
+
+always @(posedge clk) begin
+  clk_period_seen = $realtime - clk_edge_time;
+  clk_edge_time = $realtime;
+  clk_edge_index = cyc;
+  if (!rst_n) begin
+    clip_events.delete();
+    clip_base_edge = cyc;
+    clip_base_count = 0;
+    clip_touched = 1;
+  end
+end
+
+// P2 is the pclk edge after the one that ends the setup phase.
+int core_up_edges = 0;          // pclk edges since rst_n was last sampled low
+int clip_setup_core_edges = 0;  // the same in the setup phase of the last access
+
+always @(posedge pclk) begin
+  if (psel && !penable) clip_setup_core_edges = core_up_edges;
+  core_up_edges = rst_n ? core_up_edges + 1 : 0;
+  if (psel && penable && clip_setup_seen) clip_p2_cycle = cyc;
+  clip_setup_seen = psel && !penable;
+end
+
+// first clk edge after time t
+function automatic longint clk_edge_after(real t);
+  return clk_edge_index + longint'($floor((t - clk_edge_time) / clk_period_seen)) + 1;
+endfunction
+
+// CLIP ACCESSES
+
+// Every CLIP access is made by this one process. The simulator that sign-off
+// uses copies a task into each place that calls it, and the access tasks are
+// large.
+bit          clip_busy = 0;
+bit          clip_raw = 0;          // the caller judges the response
+bit          clip_write_request = 0;
+logic [31:0] clip_data = 0;
+logic [3:0]  clip_strb = 0;
+string       clip_what = "";
+int          clip_reads = 0;
+int          clip_reads_split = 0;  // reads with a sample counted at the fourth clk edge after P2
+int          clip_reads_fourth = 0; // those of them that returned the count after that edge
+
+// response of the last raw access
+logic [31:0] raw_data;
+bit          raw_err;
+bit          raw_dropped;
+int          raw_waits;
+int          raw_reset_edges;       // pclk edges of rst_n low when it ended
+int          raw_apb_edges;         // pclk edges since presetn rose, in its setup phase
+int          raw_core_edges;        // pclk edges since rst_n rose, in its setup phase
+
+// A read returns the live value of some clk edge between P2 and its
+// completion, so it is held to that span of the model.
+initial forever begin
+  logic [31:0] data, low, high;
+  bit err;
+  wait (clip_busy);
+  if (clip_raw) begin
+    apb_access(clip_write_request, ADDR_CLIP, clip_data, clip_strb, raw_data, raw_err, raw_waits, raw_dropped,
+               raw_reset_edges);
+    raw_apb_edges = apb_setup_up_edges;
+    raw_core_edges = clip_setup_core_edges;
+    apb_idle();
+    if ($isunknown({raw_data, raw_err})) fail($sformatf("CLIP access ends with prdata %h, pslverr %b", raw_data, raw_err));
+  end else if (clip_write_request) begin
+    apb_checked(1'b1, ADDR_CLIP, clip_data, clip_strb, data, err);
+  end else begin
+    reg_read(ADDR_CLIP, data);
+    low = clip_value(clip_p2_cycle - 1);
+    high = clip_value(apb_done_cycle - 1);
+    clip_reads++;
+    if (clip_value(clip_p2_cycle + 2) != clip_value(clip_p2_cycle + 3)) begin
+      clip_reads_split++;
+      clip_reads_fourth += int'(data == clip_value(clip_p2_cycle + 3));
+    end
+    if ($isunknown(data) || data[31:17] != 0 || data[16] != (data[15:0] != 0) || data[15:0] < low[15:0]
+        || data[15:0] > high[15:0]) begin
+      if (low == high) fail($sformatf("CLIP %s reads %h, expected %h", clip_what, data, low));
+      else fail($sformatf("CLIP %s reads %h, expected %h to %h", clip_what, data, low, high));
+    end
+  end
+  clip_busy = 0;
+end
+
+task automatic clip_access(input bit write, input logic [31:0] data, input logic [3:0] strb, input string what);
+  clip_write_request = write;
+  clip_data = data;
+  clip_strb = strb;
+  clip_what = what;
+  clip_busy = 1;
+  wait (!clip_busy);
+endtask
+
+task automatic clip_expect(input string what);
+  clip_access(1'b0, 32'd0, 4'h0, what);
+endtask
+
+task automatic clip_write_word(input logic [31:0] data, input logic [3:0] strb = 4'hF);
+  clip_access(1'b1, data, strb, "");
+endtask
+
+task automatic clip_raw_access(input bit write, input logic [31:0] data);
+  clip_raw = 1;
+  clip_access(write, data, 4'hF, "");
+  clip_raw = 0;
+endtask
+
+// Only the clk edge of a write is known, so the edge that reads took is
+// reported and not judged.
+function automatic void clip_report_reads();
+  $display("%0d CLIP reads; %0d with a sample counted at the fourth clk edge after P2, %0d of them returned the count after it",
+           clip_reads, clip_reads_split, clip_reads_fourth);
+endfunction
+
+// clipreg.hex holds for a stream that nothing cleared
+task automatic clip_expect_final(input string what);
+  logic [31:0] want = clip_value(cyc);
+  if (!clip_touched && want != clipreg_mem[0])
+    fail($sformatf("case %s: the bench counts CLIP %h, clipreg.hex %h", case_name, want, clipreg_mem[0]));
+  clip_expect(what);
+endtask
+
+// WAITS
+
+// a stretch with no clipped sample, for a read with one expected value
+task automatic clip_wait_quiet(input int span = 120);
+  longint limit = cyc + 50_000;
+  @(negedge pclk);
+  while (clip_upto(cyc + span) != clip_upto(cyc - 1)) begin
+    if (cyc > limit) begin
+      fail("no stretch without clipped samples for a CLIP read");
+      return;
+    end
+    @(negedge pclk);
+  end
+endtask
+
+task automatic clip_wait_count(input int count);
+  while (clip_count(cyc - 1) < count) begin
+    if (cyc > stream_end_cycle()) begin
+      fail($sformatf("CLIP never reaches %0d in the stream", count));
+      return;
+    end
+    @(negedge pclk);
+  end
+endtask
+
+// STATUS polled as wait_ready polls it, with CLIP as the core register that
+// is refused during the sweep and read in the first cycle after it.
+task automatic wait_ready_clip();
+  logic [31:0] status, data;
+  bit err, served_early, dropped;
+  int polls = 0, waits, reset_edges;
+  core_up = 0;
+  served_early = 0;
+  forever begin
+    apb_checked(1'b0, ADDR_STATUS, 0, 4'($urandom), status, err, 1);
+    if (status[31:1] != 0) fail($sformatf("STATUS reads %h", status));
+    if (status[0]) break;
+    if (served_early) fail("CLIP was served while STATUS.core_ready read 0");
+    apb_access(1'b0, ADDR_CLIP, 0, 4'($urandom), data, err, waits, dropped, reset_edges);
+    if (!err) served_early = 1;
+    else if (waits != 0 || data != 0)
+      fail($sformatf("CLIP during the sweep: %0d wait states, prdata %h", waits, data));
+    if (++polls > 200) begin
+      fail("STATUS.core_ready never rose");
+      break;
+    end
+  end
+  core_up = 1;
+  clip_expect("in the first cycle after the sweep");
+endtask
+
+// IN TRAFFIC
+
+task automatic clip_reads_during_stream(input int reads);
+  longint first = stream_start + 100;
+  longint last = stream_end_cycle() - 300;
+  for (int i = 0; i < reads; i++) begin
+    wait_cycle(first + (last - first) * i / reads);
+    clip_expect($sformatf("during the stream (read %0d)", i + 1));
+  end
+endtask
+
+// A clear whose clk edge falls offset edges after the edge at which a
+// clipped sample is counted. The write is set up on the first pclk edge
+// that lines the two up, and CLIP is read once no sample is due.
+task automatic clip_clear_trial(input int offset);
+  longint at, sample_at;
+  logic [31:0] want;
+  forever begin
+    @(negedge pclk);
+    if (cyc > stream_end_cycle() - 300) begin
+      fail($sformatf("no pclk edge put a clear %0d edges from a clipped sample", offset));
+      return;
+    end
+    // setup at the next negedge, so P2 comes 25 ns from now
+    at = clk_edge_after($realtime + 25.0) + 3;
+    if (clip_event_at(at - offset)) break;
+  end
+  sample_at = at - offset;
+  clip_write_word(32'h0001_0000 | ($urandom & 32'hFFFE_FFFF));
+  if (clip_p2_cycle + 3 != at)
+    fail($sformatf("clear meant for clk edge %0d, P2 puts it on %0d", at, clip_p2_cycle + 3));
+  clip_wait_quiet();
+  want = clip_value(cyc);
+  clip_expect($sformatf("after a clear %0d edges from a clipped sample", offset));
+  $display("clear on clk edge %0d, clipped sample counted on %0d (%0d): CLIP expected %h", at, sample_at,
+           offset, want);
+endtask
+
+task automatic clip_in_traffic();
+  int offsets [] = '{0, -1, 1, 0, 0};
+
+  // Writes that change nothing
+  clip_wait_count(2);
+  clip_wait_quiet();
+  clip_write_word($urandom & 32'hFFFE_FFFF);
+  clip_wait_quiet();
+  clip_expect("after a write with bit 16 clear");
+  for (int strb = 0; strb < 15; strb += 3) clip_write_word(32'hFFFF_FFFF, 4'(strb));
+  clip_wait_quiet();
+  clip_expect("after sub-word writes");
+
+  // Clears at and beside the edge of a clipped sample
+  foreach (offsets[i]) clip_clear_trial(offsets[i]);
+
+  // Core reset alone
+  clip_wait_count(1);
+  clip_wait_quiet();
+  clip_expect("before the core reset");
+  if (cyc > stream_end_cycle() - 600) fail("the clipping case ended before the core reset");
+  clip_after_core_reset(1'b0);
+endtask
+
+// FIRST CYCLE AFTER A RESET
+
+// rst_n alone for 4 pclk cycles, with a CLIP read or clear set up in the first
+// pclk cycle after it rises. The core is then sweeping, so the access must end
+// with pslverr at once. CLIP is not zero before the reset, which clears it.
+task automatic clip_after_core_reset(input bit clear);
+  string what = "read";
+  if (clear) what = "clear";
+  if (clip_count(cyc - 1) == 0) fail($sformatf("CLIP zero before the core reset of the %s", what));
+  @(negedge pclk);
+  rst_n = 1'b0;
+  core_up = 0;
+  repeat (4) @(negedge pclk);
+  rst_n = 1'b1;
+  stream_stop = cyc + 150;
+  model_reset();
+  clip_raw_access(clear, 32'h0001_0000 | ($urandom & 32'hFFFE_FFFF));
+  if (raw_core_edges != 1)
+    fail($sformatf("CLIP %s set up %0d pclk edges after rst_n rose, meant for the first", what, raw_core_edges));
+  if (raw_dropped || !raw_err || raw_waits != 0 || raw_data != 0)
+    fail($sformatf("CLIP %s in the first cycle after rst_n: pslverr %0b, %0d wait states, prdata %h, dropped %0b",
+                   what, raw_err, raw_waits, raw_data, raw_dropped));
+endtask
+
+// presetn alone for 4 pclk cycles, with a CLIP read or clear set up in the
+// first pclk cycle after it rises, which must wait and then be served.
+// presetn leaves CLIP as it is, and CLIP is not zero before it.
+task automatic clip_after_apb_reset(input bit clear);
+  logic [31:0] held = clip_value(cyc - 1);
+  string what = "read";
+  if (clear) what = "clear";
+  if (held == 0) fail($sformatf("CLIP zero before the presetn of the %s", what));
+  @(negedge pclk);
+  presetn = 1'b0;
+  repeat (4) @(negedge pclk);
+  presetn = 1'b1;
+  clip_raw_access(clear, 32'h0001_0000 | ($urandom & 32'hFFFE_FFFF));
+  if (raw_apb_edges != 1)
+    fail($sformatf("CLIP %s set up %0d pclk edges after presetn rose, meant for the first", what, raw_apb_edges));
+  if (raw_dropped || raw_err || raw_waits == 0)
+    fail($sformatf("CLIP %s in the first cycle after presetn: pslverr %0b, %0d wait states, dropped %0b",
+                   what, raw_err, raw_waits, raw_dropped));
+  if (clear) begin
+    if (raw_data != 0) fail($sformatf("prdata %h on the CLIP clear after presetn", raw_data));
+    if (!raw_err && !raw_dropped) clip_write(32'h0001_0000);
+    clip_expect("after a clear in the first cycle after presetn");
+  end else if (raw_data != clip_value(apb_done_cycle - 1) || raw_data != held) begin
+    fail($sformatf("CLIP read in the first cycle after presetn: %h, expected %h", raw_data, held));
+  end
+endtask
+
+// PRESETN DURING A CLEAR
+
+// A CLIP clear caught by presetn, alone or together with rst_n, asserted at
+// the negedge that starts the given pclk cycle of the transfer (1 is its
+// setup phase) and held for 4 pclk cycles. CLIP is not zero before the clear.
+//
+// presetn alone drops the access or lets it complete, and a write that the
+// core half had not performed is dropped. CLIP must then read either as if
+// no clear had been made or as cleared at the fourth clk edge after P2, and
+// cleared if the access completed. With rst_n the access may also end with
+// pslverr, and CLIP must read zero after the sweep.
+task automatic clip_clear_caught(input bit with_core, input int cycle);
+  longint kept_edge = clip_base_edge;
+  int     kept_count = clip_base_count;
+  bit     kept_touched = clip_touched;
+  longint at;
+  logic [31:0] kept, cleared;
+  string response, outcome;
+  string resets = "presetn";
+  if (with_core) resets = "presetn and rst_n";
+  fork
+    clip_raw_access(1'b1, 32'h0001_0000 | ($urandom & 32'hFFFE_FFFF));
+    begin
+      repeat (cycle) @(negedge pclk);
+      presetn = 1'b0;
+      if (with_core) begin
+        rst_n = 1'b0;
+        core_up = 0;
+      end
+      repeat (4) @(negedge pclk);
+      presetn = 1'b1;
+      if (with_core) rst_n = 1'b1;
+    end
+  join
+  at = clip_p2_cycle + 3;
+  response = "completed";
+  if (raw_dropped) response = "dropped";
+  else if (raw_err) response = "pslverr";
+  if (raw_data != 0) fail($sformatf("prdata %h on a CLIP clear caught by presetn in cycle %0d", raw_data, cycle));
+
+  if (with_core) begin
+    int fails_before = fails;
+    stream_stop = cyc + 150;
+    model_reset();
+    wait_ready();
+    clip_expect($sformatf("after both resets caught a clear in cycle %0d", cycle));
+    outcome = "zero after the sweep";
+    if (fails != fails_before) outcome = "not zero after the sweep";
+  end else begin
+    if (clip_count(at - 1) == 0) fail($sformatf("CLIP zero before the clear caught in cycle %0d", cycle));
+    if (raw_err) fail($sformatf("pslverr on a CLIP clear caught by presetn alone in cycle %0d", cycle));
+
+    // One read, where no sample is counted, against both outcomes.
+    clip_wait_quiet();
+    clip_raw_access(1'b0, 32'd0);
+    if (raw_dropped || raw_err || raw_waits == 0)
+      fail($sformatf("CLIP read after presetn: pslverr %0b, %0d wait states, dropped %0b", raw_err, raw_waits,
+                     raw_dropped));
+    kept = clip_value(apb_done_cycle - 1);
+    clip_base_edge = at;
+    clip_base_count = clip_event_at(at) ? 1 : 0;
+    clip_touched = 1;
+    cleared = clip_value(apb_done_cycle - 1);
+    if (raw_data == cleared) begin
+      outcome = "cleared";
+    end else if (raw_data == kept && response != "completed") begin
+      outcome = "kept";
+      clip_base_edge = kept_edge;
+      clip_base_count = kept_count;
+      clip_touched = kept_touched;
+    end else begin
+      outcome = "wrong";
+      if (response == "completed")
+        fail($sformatf("CLIP clear completed with presetn in cycle %0d: CLIP reads %h, expected %h", cycle,
+                       raw_data, cleared));
+      else
+        fail($sformatf("CLIP clear dropped by presetn in cycle %0d: CLIP reads %h, expected %h (kept) or %h",
+                       cycle, raw_data, kept, cleared));
+    end
+  end
+  $display("CLIP clear caught by %s in pclk cycle %0d: access %s, CLIP %s", resets, cycle, response, outcome);
+endtask
+
+// The clipping case from a fresh start, with presetn alone in each pclk cycle
+// of a clear from its setup phase to its completion. With rst_n the case is
+// started again before each clear, until a sample has been counted.
+task automatic clip_reset_sweep(input bit with_core);
+  int span;
+  load_case("clipping");
+  watchdog_after(3.0 * case_budget_ns());
+  core_reset_pulse();
+  wait_ready();
+  clip_write_word(32'h0001_0000);
+  span = apb_core_wait_max + 2;
+  for (int cycle = 1; cycle <= span; cycle++) begin
+    if (with_core || cycle == 1) play_case();
+    clip_wait_count(1);
+    clip_clear_caught(with_core, cycle);
+  end
+  if (!with_core) begin
+    finish_stream();
+    check_final_state();
+  end
+endtask
+
+// reads up to and past the count's stop
+task automatic clip_stop_reads();
+  longint full;
+  if (clip_events.size() <= CLIP_COUNT_MAX) begin
+    fail($sformatf("case %s clips %0d samples, too few to reach the stop", case_name, clip_events.size()));
+    finish_run();
+  end
+  full = clip_events[CLIP_COUNT_MAX - 1];
+  for (int i = 0; i < 22; i++) begin
+    wait_cycle(i < 20 ? full - 3000 + 131 * i : i == 20 ? full - 30 : full + 200);
+    clip_expect($sformatf("with the count %s (read %0d)", i < 20 ? "short of its stop" : "at its stop", i + 1));
+  end
+  $display("%0d clipped samples, the count full on clk edge %0d", clip_events.size(), full);
+endtask
+
+// CLIP RUNS
+
+// The cases of a run are played as passes of one loop, so that each stream
+// task is built once. The clip_stop run plays 66,000 clean samples, which
+// is why it stands in an extra bench on the RTL alone.
+typedef enum {PASS_READS, PASS_TRAFFIC, PASS_STOP} clip_pass_t;
+
+task automatic run_clip_cases(input string run);
+  string names [$];
+  clip_pass_t kinds [$];
+  case (run)
+    "workload": begin
+      names = '{"workload"};
+      kinds = '{PASS_READS};
+    end
+    "saturate": begin
+      names = '{"saturate", "clipping", "clipping"};
+      kinds = '{PASS_READS, PASS_TRAFFIC, PASS_READS};
+    end
+    default: begin
+      names = '{"clipstop"};
+      kinds = '{PASS_STOP};
+    end
+  endcase
+  foreach (names[pass]) begin
+    load_case(names[pass]);
+    watchdog_after(2.0 * case_budget_ns());
+    expect_latency = 1;
+    if (pass == 0) begin
+      power_up();
+    end else begin
+      if (kinds[pass] == PASS_TRAFFIC) clip_after_core_reset(1'b1);
+      wait_ready_clip();
+    end
+    play_case();
+    case (kinds[pass])
+      PASS_READS:   clip_reads_during_stream(6);
+      PASS_TRAFFIC: clip_in_traffic();
+      PASS_STOP:    clip_stop_reads();
+    endcase
+    if (kinds[pass] != PASS_TRAFFIC) begin
+      finish_stream();
+      check_final_state();
+    end
+  end
+
+  // presetn alone keeps CLIP, read and then cleared in the first cycle after it
+  if (run == "saturate") begin
+    clip_after_apb_reset(1'b0);
+    clip_after_apb_reset(1'b1);
+  end
+  if (run != "workload") begin
+    clip_write_word(32'h0001_0000);
+    clip_expect("after a clear");
+  end
+  clip_report_reads();
+endtask
diff -ruN a/tb/lubin_tb_stream.svh b/tb/lubin_tb_stream.svh
--- a/tb/lubin_tb_stream.svh
+++ b/tb/lubin_tb_stream.svh
@@ -1,6 +1,6 @@
 // VECTORS
 
-localparam int STIM_MAX   = 1 << 16;
+localparam int STIM_MAX   = 1 << 17;
 localparam int CFG_MAX    = 4096;
 localparam int CLEAN_MAX  = 1 << 17;
 localparam int FRAME_MAX  = 1 << 14;
@@ -53,6 +53,7 @@
   if (n_clean > 0) $readmemh({dir, "outcycle.hex"}, due_mem, 0, n_clean - 1);
   $readmemh({dir, "weights.hex"}, weight_mem);
   $readmemh({dir, "errors.hex"}, error_mem);
+  load_clip(dir);
   model_sequencer();
   plan_config();
   $display("case %s: %0d slots, %0d writes, %0d clean samples, %0d frames", name, n_stim, n_cfg,
@@ -127,6 +128,7 @@
   $readmemh({dir, "outcycle.hex"}, set_due, 0, clean_total - 1);
   $readmemh({dir, "weights.hex"}, set_weight, 0, 128 * set_streams - 1);
   $readmemh({dir, "errors.hex"}, set_error, 0, set_streams - 1);
+  load_clip_set(dir, clean_total, set_streams);
   $display("case %s: %0d streams, %0d slots, %0d writes, %0d clean samples", name, set_streams, stim_total,
            cfg_total, clean_total);
 endtask
@@ -144,6 +146,7 @@
   end
   for (int w = 0; w < 128; w++) weight_mem[w] = set_weight[128 * s + w];
   error_mem[0] = set_error[s];
+  select_clip(set_clean_base[s], s);
   case_name = $sformatf("%s stream %0d", set_name, s);
   model_sequencer();
   plan_config();
@@ -247,6 +250,7 @@
   if (!exp_zero && n_clean != exp_total)
     fail($sformatf("case %s lists %0d clean samples, the strobe rules give %0d frames (%0d samples)",
                    case_name, n_clean, n_frames, exp_total));
+  clip_arm();
 endfunction
 
 function automatic void check_sample(int k);
@@ -493,4 +497,5 @@
   end
   reg_expect(ADDR_ERRORS, error_mem[0], "after the stream");
   check_config_regs("after the stream");
+  clip_expect_final("after the stream");
 endtask
