diff --git a/rtl/top/barisal_lvd.sv b/rtl/top/barisal_lvd.sv
index f619420..b88d658 100644
--- a/rtl/top/barisal_lvd.sv
+++ b/rtl/top/barisal_lvd.sv
@@ -51,6 +51,7 @@ module barisal_lvd (
 
     logic core_rst_n;
     logic apb_rst_n;
+    logic core_settled;
     logic core_in_reset_apb;
 
     top_reset u_reset (
@@ -58,6 +59,7 @@ module barisal_lvd (
         .rst_n             (rst_n),
         .pclk              (pclk),
         .presetn           (presetn),
+        .core_settled      (core_settled),
         .core_rst_n        (core_rst_n),
         .apb_rst_n         (apb_rst_n),
         .core_in_reset_apb (core_in_reset_apb)
@@ -104,6 +106,7 @@ module barisal_lvd (
         .pslverr           (pslverr),
         .core_clk          (core_clk),
         .core_rst_n        (core_rst_n),
+        .core_settled      (core_settled),
         .core_in_reset_apb (core_in_reset_apb),
         .test_enable       (scan_en),
         .ctrl_valid        (ctrl_valid),
diff --git a/rtl/top/top_apb.sv b/rtl/top/top_apb.sv
index 7e97557..dd691b7 100644
--- a/rtl/top/top_apb.sv
+++ b/rtl/top/top_apb.sv
@@ -20,6 +20,7 @@ module top_apb (
 
     input  logic        core_clk,
     input  logic        core_rst_n,
+    output logic        core_settled,
     input  logic        core_in_reset_apb,
     input  logic        test_enable,
 
@@ -102,7 +103,8 @@ module top_apb (
         .dst_clk   (core_clk),
         .dst_rst_n (core_rst_n),
         .dst_data  (ctrl_core),
-        .dst_load  (ctrl_load)
+        .dst_load  (ctrl_load),
+        .src_open  ()
     );
 
     // No candidate is taken after a core reset before the first copy
@@ -132,7 +134,8 @@ module top_apb (
         .dst_clk   (pclk),
         .dst_rst_n (apb_rst_n),
         .dst_data  (status_apb),
-        .dst_load  (status_load)
+        .dst_load  (status_load),
+        .src_open  (core_settled)
     );
 
     // A copy taken before the core reset is hidden until the first one after
@@ -150,7 +153,7 @@ module top_apb (
     // Register file
     // ------------------------------------------------------------------------
 
-    logic [1:0]  settle;
+    logic [2:0]  settle;
     logic        access_end;
     logic        address_valid;
     logic        write_error;
@@ -176,19 +179,22 @@ module top_apb (
 
     // The read data and error are registered before the access phase,
     // because the APB budgets leave no time for a path from paddr to prdata.
+    // pready rises five cycles after the reset, when the first status copy
+    // taken after it has arrived at the latest, so no read returns the
+    // hidden copy of a core that is running.
     always_ff @(posedge pclk) begin
         if (!apb_rst_n) begin
-            settle        <= 2'd0;
+            settle        <= 3'd0;
             pready        <= 1'b0;
             prdata        <= 32'd0;
             pslverr       <= 1'b0;
             ctrl_enable_q <= 1'b0;
             ctrl_mask_q   <= 8'hff;
         end else begin
-            if (settle != 2'd2) begin
-                settle <= settle + 2'd1;
+            if (settle != 3'd5) begin
+                settle <= settle + 3'd1;
             end
-            pready <= settle == 2'd2;
+            pready <= settle == 3'd5;
             if (psel && !access_end) begin
                 prdata  <= (address_valid && !write_error && !pwrite) ? read_value : 32'd0;
                 pslverr <= !address_valid || write_error;
diff --git a/rtl/top/top_cdc_bus.sv b/rtl/top/top_cdc_bus.sv
index 9e82aa7..ba31cb0 100644
--- a/rtl/top/top_cdc_bus.sv
+++ b/rtl/top/top_cdc_bus.sv
@@ -13,16 +13,15 @@ module top_cdc_bus #(
     input  logic             dst_clk,
     input  logic             dst_rst_n,
     output logic [WIDTH-1:0] dst_data,
-    output logic             dst_load
+    output logic             dst_load,
+    output logic             src_open
 );
 
-    localparam int SETTLE_BITS = (SETTLE > 0) ? $clog2(SETTLE + 1) : 1;
+    localparam int SETTLE_BITS = (SETTLE > 1) ? $clog2(SETTLE) : 1;
 
     logic                   src_toggle;
     logic                   src_ack;
-    logic                   src_open;
     logic                   src_load;
-    logic [SETTLE_BITS-1:0] src_settle;
     logic [WIDTH-1:0]       shadow;
     logic                   dst_toggle;
     logic                   dst_ack;
@@ -43,20 +42,30 @@ module top_cdc_bus #(
     // A source reset can leave a toggle change in the far synchronizer that
     // the far side acknowledges after the release. The first load therefore
     // waits SETTLE source cycles, which must cover six destination cycles.
-    assign src_open = src_settle == SETTLE_BITS'(SETTLE);
+    // src_open is a register, so that it can cross as a level.
+    if (SETTLE > 0) begin : gen_settle
+        logic [SETTLE_BITS-1:0] count;
+
+        always_ff @(posedge src_clk) begin
+            if (!src_rst_n) begin
+                count    <= '0;
+                src_open <= 1'b0;
+            end else if (!src_open) begin
+                count    <= count + 1'b1;
+                src_open <= count == SETTLE_BITS'(SETTLE - 1);
+            end
+        end
+    end else begin : gen_open
+        assign src_open = 1'b1;
+    end
+
     assign src_load = src_open && (src_ack == src_toggle);
 
     always_ff @(posedge src_clk) begin
         if (!src_rst_n) begin
-            src_settle <= '0;
             src_toggle <= 1'b0;
-        end else begin
-            if (!src_open) begin
-                src_settle <= src_settle + 1'b1;
-            end
-            if (src_load) begin
-                src_toggle <= !src_toggle;
-            end
+        end else if (src_load) begin
+            src_toggle <= !src_toggle;
         end
     end
 
diff --git a/rtl/top/top_llr_in.sv b/rtl/top/top_llr_in.sv
index 3f4698a..76b7588 100644
--- a/rtl/top/top_llr_in.sv
+++ b/rtl/top/top_llr_in.sv
@@ -236,7 +236,7 @@ module top_llr_in (
         end
     end
 
-    assign count_candidate = in_pop && take_first;
+    assign count_candidate = port_accept && port_first;
     assign count_error     = in_pop && raise_error;
 
     // ------------------------------------------------------------------------
diff --git a/rtl/top/top_reset.sv b/rtl/top/top_reset.sv
index b73940f..536cf9c 100644
--- a/rtl/top/top_reset.sv
+++ b/rtl/top/top_reset.sv
@@ -7,6 +7,7 @@ module top_reset (
     input  logic rst_n,
     input  logic pclk,
     input  logic presetn,
+    input  logic core_settled,
     output logic core_rst_n,
     output logic apb_rst_n,
     output logic core_in_reset_apb
@@ -26,12 +27,14 @@ module top_reset (
         .sync_rst_n  (apb_rst_n)
     );
 
-    // Core reset level for STATUS
+    // The level for STATUS stays low until the status crossing has settled,
+    // 32 core cycles after the core reset, so that a reset of four core
+    // cycles, shorter than a pclk cycle, still reaches the APB side.
     lvd_sync #(
         .STAGES (2)
     ) u_core_reset_apb (
         .clk      (pclk),
-        .async_in (core_rst_n),
+        .async_in (core_settled),
         .sync_out (core_rst_n_apb)
     );
 
diff --git a/rtl/top/top_revision.sv b/rtl/top/top_revision.sv
index 59df202..4c3ea2a 100644
--- a/rtl/top/top_revision.sv
+++ b/rtl/top/top_revision.sv
@@ -7,11 +7,11 @@ module top_revision (
     output logic [3:0] tap_version
 );
 
-    // Release 1.2. Each bit is its own tie cell, and the layout places the
+    // Release 1.3. Each bit is its own tie cell, and the layout places the
     // opposite tie cell beside it, so that a metal-only change can set any
     // version.
-    localparam logic [7:0] ID_VERSION  = 8'h12;
-    localparam logic [3:0] TAP_VERSION = 4'h3;
+    localparam logic [7:0] ID_VERSION  = 8'h13;
+    localparam logic [3:0] TAP_VERSION = 4'h4;
 
     // ------------------------------------------------------------------------
     // ID register version, major in bits 7:4 and minor in bits 3:0
