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
