--- a/rtl/engine/eng_crc.sv
+++ b/rtl/engine/eng_crc.sv
@@ -145,6 +145,7 @@
     // ------------------------------------------------------------------------
 
     logic        pass;
+    logic        ambiguous;
     logic [1:0]  rank;
     logic [9:0]  distance;
     logic [63:0] info_mask;
@@ -152,6 +153,11 @@
 
     assign pass = |match;
 
+    // More than one list path matches the mask
+    assign ambiguous = (match[0] && (match[1] || match[2] || match[3]))
+                    || (match[1] && (match[2] || match[3]))
+                    || (match[2] && match[3]);
+
     always_comb begin
         if (match[0]) begin
             rank = 2'd0;
@@ -185,10 +191,10 @@
         end
     end
 
-    // Fields: K, ERROR, ENGINE, DIST, RANK, PASS, TAG, INFO
+    // Fields: AMBIG, K, ERROR, ENGINE, DIST, RANK, PASS, TAG, INFO
     always_ff @(posedge clk) begin
         if (select) begin
-            result_data <= {1'b0, length, 2'd0, 3'd0, distance, rank, pass, result_tag, info};
+            result_data <= {ambiguous, length, 2'd0, 3'd0, distance, rank, pass, result_tag, info};
         end
     end
 
--- a/rtl/top/top_apb.sv
+++ b/rtl/top/top_apb.sv
@@ -94,7 +94,7 @@
 
     top_cdc_bus #(
         .WIDTH       (9),
-        .RESET_VALUE (9'h1ff)
+        .RESET_VALUE (9'h1fe)
     ) u_ctrl_cdc (
         .src_clk   (pclk),
         .src_rst_n (apb_rst_n),
@@ -182,7 +182,7 @@
             pready        <= 1'b0;
             prdata        <= 32'd0;
             pslverr       <= 1'b0;
-            ctrl_enable_q <= 1'b1;
+            ctrl_enable_q <= 1'b0;
             ctrl_mask_q   <= 8'hff;
         end else begin
             if (settle != 2'd2) begin
--- a/rtl/top/top_revision.sv
+++ b/rtl/top/top_revision.sv
@@ -7,11 +7,11 @@
     output logic [3:0] tap_version
 );
 
-    // Release 1.1. Each bit is its own tie cell, and the layout places the
+    // Release 1.2. Each bit is its own tie cell, and the layout places the
     // opposite tie cell beside it, so that a metal-only change can set any
     // version.
-    localparam logic [7:0] ID_VERSION  = 8'h11;
-    localparam logic [3:0] TAP_VERSION = 4'h2;
+    localparam logic [7:0] ID_VERSION  = 8'h12;
+    localparam logic [3:0] TAP_VERSION = 4'h3;
 
     // ------------------------------------------------------------------------
     // ID register version, major in bits 7:4 and minor in bits 3:0
