diff -ru a/rtl/lubin_apb.sv b/rtl/lubin_apb.sv
--- a/rtl/lubin_apb.sv
+++ b/rtl/lubin_apb.sv
@@ -53,7 +53,7 @@
   assign id_sel      = word == 10'h000;
   assign status_sel  = word == 10'h001;
   assign apb_sel     = id_sel | status_sel;
-  assign core_rw_sel = ((word[9:2] == 8'h01) & (word[1:0] != 2'd3))  // CTRL, BAND_EN, ERRORS
+  assign core_rw_sel = (word[9:2] == 8'h01)                          // CTRL, BAND_EN, ERRORS, CLIP
                      | (word[9:4] == 6'h01)                          // STEP
                      | (word[9:4] == 6'h02);                         // DELAY
   assign weight_sel  = word[9:7] == 3'b010;
diff -ru a/rtl/lubin_bridge.sv b/rtl/lubin_bridge.sv
--- a/rtl/lubin_bridge.sv
+++ b/rtl/lubin_bridge.sv
@@ -8,7 +8,7 @@
   input  logic        pwrite,
   input  logic        weight,        // paddr[10], the WEIGHT region
   input  logic [8:2]  paddr,
-  input  logic [15:0] pwdata,
+  input  logic [16:0] pwdata,
   output logic        done,
   output logic [31:0] rdata,
 
@@ -21,7 +21,7 @@
   output logic        cfg_write,
   output logic        cfg_weight,
   output logic [8:2]  cfg_addr,
-  output logic [15:0] cfg_wdata,
+  output logic [16:0] cfg_wdata,
   input  logic        cfg_done,
   input  logic [31:0] cfg_rdata
 );
@@ -42,7 +42,7 @@
   logic        request_write;
   logic        request_weight;
   logic [8:2]  request_addr;
-  logic [15:0] request_data;
+  logic [16:0] request_data;
 
   assign load = access & !request & !ack_seen;
 
diff -ru a/rtl/lubin_config.sv b/rtl/lubin_config.sv
--- a/rtl/lubin_config.sv
+++ b/rtl/lubin_config.sv
@@ -9,7 +9,7 @@
   input  logic              cfg_write,
   input  logic              cfg_weight,
   input  logic [8:2]        cfg_addr,
-  input  logic [15:0]       cfg_wdata,
+  input  logic [16:0]       cfg_wdata,
   output logic              cfg_done,
   output logic [31:0]       cfg_rdata,
 
@@ -20,6 +20,9 @@
   input  logic              ref_extra,
   input  logic              resync,
 
+  // saturated clean sample
+  input  logic              clip_event,
+
   // active set to the kernel
   input  logic              take_up,
   output logic              adapt_en,
@@ -49,6 +52,7 @@
   logic       ctrl_write;
   logic       band_en_write;
   logic       errors_write;
+  logic       clip_write;
   logic       weight_read;
 
   assign weight_sel    = cfg_weight;
@@ -61,6 +65,7 @@
   assign ctrl_write    = write & group_sel & (cfg_addr[3:2] == 2'd0);
   assign band_en_write = write & group_sel & (cfg_addr[3:2] == 2'd1);
   assign errors_write  = write & group_sel & (cfg_addr[3:2] == 2'd2);
+  assign clip_write    = write & group_sel & (cfg_addr[3:2] == 2'd3);
   assign weight_read   = read & weight_sel;
 
   // STAGED CTRL AND DELAY
@@ -104,7 +109,7 @@
     if (!rst_n) begin
       band_en_staged <= 16'hFFFF;
     end else begin
-      band_en_staged <= cfg_wdata;
+      band_en_staged <= cfg_wdata[15:0];
     end
   end
 
@@ -126,7 +131,7 @@
       if (!rst_n) begin
         value <= '0;
       end else begin
-        value <= cfg_wdata;
+        value <= cfg_wdata[15:0];
       end
     end
 
@@ -150,6 +155,29 @@
     end
   end
 
+  // CLIP
+  // Each saturated clean sample sets clip and adds one to the count, which
+  // stops at 0xFFFF. A write with bit 16 set clears both; a sample counted at
+  // the same edge wins, and leaves clip at 1 and the count at 1.
+  logic        clip;
+  logic [15:0] clip_count;
+  logic        clip_clear;
+
+  assign clip_clear = clip_write & cfg_wdata[16];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clip       <= 1'b0;
+      clip_count <= '0;
+    end else if (clip_event) begin
+      clip       <= 1'b1;
+      clip_count <= clip_clear ? 16'd1 : clip_count + {15'd0, clip_count != 16'hFFFF};
+    end else if (clip_clear) begin
+      clip       <= 1'b0;
+      clip_count <= '0;
+    end
+  end
+
   // ACTIVE SET
   logic active_clk;
 
@@ -201,7 +229,7 @@
   // Register accesses answer in the cycle after the request, while cfg_addr
   // still holds; a weight read answers with the kernel's acknowledge.
   logic        register_done;
-  logic [15:0] register_value;
+  logic [16:0] register_value;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -216,18 +244,19 @@
     if (delay_sel) begin
       register_value[4:0] = delay_staged[band];
     end else if (step_sel) begin
-      register_value = step_staged[band];
+      register_value[15:0] = step_staged[band];
     end else begin
       case (cfg_addr[3:2])
-        2'd0:    register_value[1:0] = ctrl_staged;
-        2'd1:    register_value      = band_en_staged;
-        default: register_value[4:0] = errors;
+        2'd0:    register_value[1:0]  = ctrl_staged;
+        2'd1:    register_value[15:0] = band_en_staged;
+        2'd2:    register_value[4:0]  = errors;
+        default: register_value       = {clip, clip_count};
       endcase
     end
   end
 
   assign cfg_done  = register_done | (wread_req & wread_ack);
-  assign cfg_rdata = wread_req ? wread_data : {16'h0000, register_value};
+  assign cfg_rdata = wread_req ? wread_data : {15'h0000, register_value};
 
   // CHECKS
   // The bridge waits for cfg_done, so a request never meets a weight read in
diff -ru a/rtl/lubin_nlec.sv b/rtl/lubin_nlec.sv
--- a/rtl/lubin_nlec.sv
+++ b/rtl/lubin_nlec.sv
@@ -88,6 +88,7 @@
   logic        out_valid;
   logic [15:0] out_i;
   logic [15:0] out_q;
+  logic        out_clip;
 
   lubin_frame u_frame (
     .clk         (clk),
@@ -210,7 +211,8 @@
     .err_q      (err_q),
     .out_valid  (out_valid),
     .out_i      (out_i),
-    .out_q      (out_q)
+    .out_q      (out_q),
+    .out_clip   (out_clip)
   );
 
   // CONFIGURATION
@@ -218,7 +220,7 @@
   logic        cfg_write;
   logic        cfg_weight;
   logic [8:2]  cfg_addr;
-  logic [15:0] cfg_wdata;
+  logic [16:0] cfg_wdata;
   logic        cfg_done;
   logic [31:0] cfg_rdata;
 
@@ -238,6 +240,7 @@
     .ref_missing (ref_missing),
     .ref_extra   (ref_extra),
     .resync      (resync),
+    .clip_event  (out_clip),
     .take_up     (take_up),
     .adapt_en    (adapt_en),
     .cancel_en   (cancel_en),
@@ -265,7 +268,7 @@
     .pwrite       (pwrite),
     .weight       (paddr[10]),
     .paddr        (paddr[8:2]),
-    .pwdata       (pwdata[15:0]),
+    .pwdata       (pwdata[16:0]),
     .done         (done),
     .rdata        (rdata),
     .clk          (clk),
diff -ru a/rtl/lubin_synthesis.sv b/rtl/lubin_synthesis.sv
--- a/rtl/lubin_synthesis.sv
+++ b/rtl/lubin_synthesis.sv
@@ -10,7 +10,8 @@
   input  logic [15:0] err_q,
   output logic        out_valid,
   output logic [15:0] out_i,
-  output logic [15:0] out_q
+  output logic [15:0] out_q,
+  output logic        out_clip     // the sample in out_i and out_q was saturated
 );
 
   import lubin_tables_pkg::*;
@@ -325,19 +326,23 @@
   logic signed [20:0] biased_q;
   logic [15:0]        clean_i;
   logic [15:0]        clean_q;
+  logic               saturated_i;
+  logic               saturated_q;
 
   assign out_word = finished[out_index];
   assign biased_i = $signed(out_word[19:0]) + (out_word[19] ? 21'sd1 : 21'sd2);
   assign biased_q = $signed(out_word[39:20]) + (out_word[39] ? 21'sd1 : 21'sd2);
 
   lubin_synthesis_clip #(.IN(19), .OUT(16)) u_clean_clip_i (
-    .value   (biased_i[20:2]),
-    .clipped (clean_i)
+    .value     (biased_i[20:2]),
+    .clipped   (clean_i),
+    .saturated (saturated_i)
   );
 
   lubin_synthesis_clip #(.IN(19), .OUT(16)) u_clean_clip_q (
-    .value   (biased_q[20:2]),
-    .clipped (clean_q)
+    .value     (biased_q[20:2]),
+    .clipped   (clean_q),
+    .saturated (saturated_q)
   );
 
   lubin_clock_gate u_out_gate (
@@ -353,6 +358,15 @@
     else
       out_valid <= out_load;
 
+  // CLIP EVENT
+  // High with out_valid when either half of the sample saturated, so that the
+  // CLIP register counts the sample at the edge at which clean_valid rises.
+  always_ff @(posedge clk)
+    if (!rst_n)
+      out_clip <= 1'b0;
+    else
+      out_clip <= out_load & (saturated_i | saturated_q);
+
   always_ff @(posedge out_clk)
     if (!rst_n) begin
       out_i <= '0;
diff -ru a/rtl/lubin_synthesis_clip.sv b/rtl/lubin_synthesis_clip.sv
--- a/rtl/lubin_synthesis_clip.sv
+++ b/rtl/lubin_synthesis_clip.sv
@@ -4,7 +4,8 @@
   parameter int OUT = 20
 ) (
   input  logic [IN-1:0]  value,
-  output logic [OUT-1:0] clipped
+  output logic [OUT-1:0] clipped,
+  output logic           saturated
 );
 
   logic sign;
@@ -13,5 +14,6 @@
   assign sign    = value[IN-1];
   assign fits    = value[IN-1:OUT-1] == {(IN - OUT + 1){sign}};
   assign clipped = fits ? value[OUT-1:0] : {sign, {(OUT - 1){~sign}}};
+  assign saturated = !fits;
 
 endmodule
diff -ru a/rtl/lubin_synthesis_lane.sv b/rtl/lubin_synthesis_lane.sv
--- a/rtl/lubin_synthesis_lane.sv
+++ b/rtl/lubin_synthesis_lane.sv
@@ -117,8 +117,9 @@
   assign twiddle_biased = twiddle_sum + (twiddle_sum[33] ? 35'sd8191 : 35'sd8192);
 
   lubin_synthesis_clip #(.IN(21), .OUT(18)) u_twiddle_clip (
-    .value   (twiddle_biased[34:14]),
-    .clipped (twiddle_part)
+    .value     (twiddle_biased[34:14]),
+    .clipped   (twiddle_part),
+    .saturated ()
   );
 
   // OVERLAP PRODUCTS
@@ -129,13 +130,15 @@
   logic signed [19:0] product_q;
 
   lubin_synthesis_clip #(.IN(24), .OUT(20)) u_product_clip_i (
-    .value   (biased_x[36:13]),
-    .clipped (rounded_i)
+    .value     (biased_x[36:13]),
+    .clipped   (rounded_i),
+    .saturated ()
   );
 
   lubin_synthesis_clip #(.IN(24), .OUT(20)) u_product_clip_q (
-    .value   (biased_y[36:13]),
-    .clipped (rounded_q)
+    .value     (biased_y[36:13]),
+    .clipped   (rounded_q),
+    .saturated ()
   );
 
   lubin_clock_gate u_overlap_gate (
@@ -167,13 +170,15 @@
   assign total_q  = $signed(previous[39:20]) + product_q;
 
   lubin_synthesis_clip #(.IN(24), .OUT(20)) u_sum_clip_i (
-    .value   (total_i),
-    .clipped (sum[19:0])
+    .value     (total_i),
+    .clipped   (sum[19:0]),
+    .saturated ()
   );
 
   lubin_synthesis_clip #(.IN(24), .OUT(20)) u_sum_clip_q (
-    .value   (total_q),
-    .clipped (sum[39:20])
+    .value     (total_q),
+    .clipped   (sum[39:20]),
+    .saturated ()
   );
 
   for (genvar entry = 0; entry < 26; entry++) begin : g_store
