diff -ruN a/tests/xcheck/lubin_xcheck_tb.sv b/tests/xcheck/lubin_xcheck_tb.sv
--- a/tests/xcheck/lubin_xcheck_tb.sv
+++ b/tests/xcheck/lubin_xcheck_tb.sv
@@ -93,6 +93,21 @@
     end
     repeat (600) @(posedge clk);
 
+    // CLIP, READ BACK
+    @(posedge pclk);
+    psel <= 1'b1;
+    paddr <= 12'h01C;
+    @(posedge pclk);
+    penable <= 1'b1;
+    while (pready !== 1'b1 && !skipped) @(posedge pclk);
+    if (!skipped && (pslverr !== 1'b0 || $isunknown(prdata))) begin
+      unknown++;
+      $display("CLIP read at %t: pslverr %b prdata %h", $time, pslverr, prdata);
+    end
+    psel <= 1'b0;
+    penable <= 1'b0;
+    repeat (4) @(posedge pclk);
+
     if (unknown != 0)
       $error("%0d cycles with an unknown control output", unknown);
     else
