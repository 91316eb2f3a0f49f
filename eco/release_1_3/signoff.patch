diff --git a/signoff/barisal_lvd.toml b/signoff/barisal_lvd.toml
index 1009c50..1bda30c 100644
--- a/signoff/barisal_lvd.toml
+++ b/signoff/barisal_lvd.toml
@@ -89,9 +89,13 @@ reason = "IEEE 1149.1 clears the TAP flops asynchronously, with recovery and rem
 scheme = "synchroniser"
 from   = ["u_apb.u_ctrl_cdc.src_toggle*", "u_apb.u_ctrl_cdc.dst_ack*",
           "u_apb.u_status_cdc.src_toggle*", "u_apb.u_status_cdc.dst_ack*",
-          "u_bist.status_toggle*", "u_bist.status_ack*", "u_tap.tlr*",
-          "u_reset.u_core_reset.stage[1]*"]
-reason = "toggle and acknowledge of the APB and BIST status handshakes, the Test-Logic-Reset level and the core reset level, each into a two-flop synchronizer"
+          "u_bist.status_toggle*", "u_bist.status_ack*", "u_tap.tlr*"]
+reason = "toggle and acknowledge of the APB and BIST status handshakes and the Test-Logic-Reset level, each into a two-flop synchronizer"
+
+[[crossing]]
+scheme = "synchroniser"
+from   = ["u_apb.u_status_cdc.src_open*"]
+reason = "the status crossing's open flag, a core register that falls at the first core_clk edge of a core reset and rises 32 core_clk cycles after the reset ends, so each level lasts at least 36 core_clk cycles (40 ns), which the two-flop synchronizer on pclk samples at any phase"
 
 [[crossing]]
 scheme = "synchroniser"
