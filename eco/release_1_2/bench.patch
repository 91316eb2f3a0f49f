diff --git a/design.json b/design.json
index f7a3d4c..62835bd 100644
--- a/design.json
+++ b/design.json
@@ -42,7 +42,8 @@
       "+test=apb",
       "+test=bist",
       "+test=backpressure",
-      "+test=lists"
+      "+test=lists",
+      "+test=ambig"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/designs/lvd_engine.json b/designs/lvd_engine.json
index bb2275e..99a4ff6 100644
--- a/designs/lvd_engine.json
+++ b/designs/lvd_engine.json
@@ -33,6 +33,7 @@
       "+test=bist",
       "+test=backpressure",
       "+test=decisions",
+      "+test=ambig",
       "+test=faults +fault_fakeram7_256x32_bridge +fault_fakeram_256x128_couple +fault_fakeregfile_32x46_couple"
     ]
   },
diff --git a/tb/barisal_lvd_tb.sv b/tb/barisal_lvd_tb.sv
index 972edfb..ef36457 100644
--- a/tb/barisal_lvd_tb.sv
+++ b/tb/barisal_lvd_tb.sv
@@ -28,12 +28,17 @@ module barisal_lvd_tb;
     localparam logic [11:0] ADDR_CANDIDATES = 12'h00C;
     localparam logic [11:0] ADDR_OUTCOMES   = 12'h010;
 
-    localparam logic [31:0] CTRL_DEFAULT    = 32'h0000_FF01;
+    // Release 1.2 resets CTRL with ENABLE = 0
+    localparam logic [31:0] CTRL_DEFAULT    = 32'h0000_FF00;
+    localparam logic [31:0] CTRL_RUN        = 32'h0000_FF01;
     localparam logic [15:0] ID_BLOCK        = 16'h4C56;
-    localparam logic [7:0]  ID_VERSION      = 8'h11;
-    localparam logic [3:0]  IDCODE_VERSION  = 4'h2;
+    localparam logic [7:0]  ID_VERSION      = 8'h12;
+    localparam logic [3:0]  IDCODE_VERSION  = 4'h3;
     localparam logic [15:0] IDCODE_PART     = 16'hB1D0;
 
+    // Core cycles with LLRs offered before the start-up write
+    localparam int          ENABLE_HOLD     = 1500;
+
     localparam logic [3:0]  IR_IDCODE       = 4'b0001;
     localparam logic [3:0]  IR_BIST_CTRL    = 4'b0100;
     localparam logic [3:0]  IR_BIST_STATUS  = 4'b0101;
@@ -143,6 +148,7 @@ module barisal_lvd_tb;
     int  tag_owner           [64];
     int  outstanding      = 0;
     int  results_received = 0;
+    int  ambig_results    = 0;
     int  engine_last_serial [ENGINES];
 
     // Counts since the last core reset
@@ -532,7 +538,7 @@ module barisal_lvd_tb;
         if (actual[94:88] !== expected[94:88])
             text = {text, $sformatf(" K %0d/%0d", actual[94:88], expected[94:88])};
         if (actual[95] !== expected[95])
-            text = {text, " bit 95"};
+            text = {text, $sformatf(" AMBIG %b/%b", actual[95], expected[95])};
         return text;
     endfunction
 
@@ -585,6 +591,8 @@ module barisal_lvd_tb;
         tag_owner[tag]              = -1;
         outstanding--;
         results_received++;
+        if (data[95] === 1'b1)
+            ambig_results++;
         if (expected[87:86] != 2'd0)
             count_error_results++;
         else if (expected[70])
@@ -845,6 +853,21 @@ module barisal_lvd_tb;
             list_acs = 8;
     endtask
 
+    // Integration start-up: the block takes no candidate until CTRL.ENABLE is
+    // written, and the core takes CTRL up within four pclk and four core_clk
+    // cycles.
+    task automatic start_up(input logic [7:0] engine_mask);
+        apb_write(ADDR_CTRL, {16'd0, engine_mask, 8'h01}, 4'b1111);
+        repeat (10)
+            @(posedge pclk);
+    endtask
+
+    function automatic void report_ambig();
+        $display("[%0.3f ns] AMBIG set on %0d of %0d results (%0.1f%%)", $realtime, ambig_results,
+                 results_received,
+                 results_received == 0 ? 0.0 : 100.0 * real'(ambig_results) / real'(results_received));
+    endfunction
+
     // Counters may lag by eight APB and four core cycles.
     task automatic check_counters();
         logic [31:0] candidates;
@@ -1239,16 +1262,30 @@ module barisal_lvd_tb;
     // Runs
     // ========================================================================
 
+    // The start-up sequence of the integration notes. Release 1.2 resets
+    // CTRL with ENABLE = 0, so the block takes nothing until the start-up
+    // write, even with ENGINE_MASK set.
     task automatic run_smoke();
         load_vectors("top_smoke.hex", record_limit(0));
+        apb_check(ADDR_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF);
+        check_versions();
         start_stream(0, record_count);
+        check_held(ENABLE_HOLD, "after reset, before any CTRL write");
+        apb_write(ADDR_CTRL, 32'h0000_FF00, 4'b1111);
+        check_held(ENABLE_HOLD, "after a CTRL write with ENABLE = 0");
+
+        // Traffic flows once ENABLE is written
+        start_up(8'hFF);
         wait_stream(400000);
         wait_drain(40000);
         final_quiet(300);
+        if (candidate_count != record_count)
+            report_error($sformatf("%0d of %0d records were accepted after ENABLE", candidate_count, record_count));
         check_counters();
     endtask
 
     task automatic run_workload();
+        start_up(8'hFF);
         read_list_acs();
         $display("FIGURE list_acs %0d", list_acs);
         load_vectors("top_workload.hex", record_limit(120));
@@ -1257,6 +1294,7 @@ module barisal_lvd_tb;
         wait_drain(40000);
         final_quiet(300);
         report_interval("k80_cycles", 0, candidate_count, 240.0 * 64.0 / list_acs + 300.0);
+        report_ambig();
         check_transfer_times(0, candidate_count);
         check_counters();
     endtask
@@ -1266,6 +1304,7 @@ module barisal_lvd_tb;
         real burst_ns;
         int  carriers;
 
+        start_up(8'hFF);
         read_list_acs();
         if (list_acs == 4)
             load_vectors("top_burst3.hex", record_limit(0));
@@ -1292,6 +1331,7 @@ module barisal_lvd_tb;
     endtask
 
     task automatic run_random();
+        start_up(8'hFF);
         gap_percent   = 30;
         ready_percent = 60;
         load_vectors("top_random.hex", record_limit(0));
@@ -1306,6 +1346,7 @@ module barisal_lvd_tb;
     task automatic run_errors();
         int error_records;
 
+        start_up(8'hFF);
         gap_percent   = 10;
         ready_percent = 80;
         load_vectors("top_errors.hex", record_limit(0));
@@ -1330,6 +1371,7 @@ module barisal_lvd_tb;
     task automatic run_k24();
         logic [7:0] used;
 
+        start_up(8'hFF);
         read_list_acs();
         load_vectors("top_k24.hex", record_limit(0));
         start_stream(0, record_count);
@@ -1347,6 +1389,7 @@ module barisal_lvd_tb;
     task automatic run_backpressure();
         int pattern [8];
 
+        start_up(8'hFF);
         pattern = '{3000, 40, 1500, 3, 800, 1, 2500, 12};
         load_vectors("top_random.hex", record_limit(60));
         set_res_ready(1'b0);
@@ -1399,6 +1442,7 @@ module barisal_lvd_tb;
     endtask
 
     task automatic run_lists();
+        start_up(8'hFF);
         load_vectors("top_lists.hex", record_limit(0));
         start_stream(0, record_count);
         wait_stream(1000000);
@@ -1409,6 +1453,54 @@ module barisal_lvd_tb;
         check_counters();
     endtask
 
+    // ------------------------------------------------------------------------
+    // Ambiguous results on every engine
+    // ------------------------------------------------------------------------
+
+    // Release 1.2 sets AMBIG (bit 95) when more than one list path of an
+    // engine matches the mask, and the top carries it. Each ambiguous record
+    // has two such paths, among clean and error records. The result word is
+    // compared whole in take_result, and every engine must return AMBIG set,
+    // so that each engine's path through the result merge is seen.
+    task automatic run_ambig();
+        int ambig_expected;
+        int ambig_engine [ENGINES];
+
+        start_up(8'hFF);
+        load_vectors("top_ambig.hex", record_limit(0));
+        ambig_expected = 0;
+        for (int index = 0; index < record_count; index++)
+            if (record_expected[index][95] === 1'b1)
+                ambig_expected++;
+        if (ambig_expected == 0 || ambig_expected == record_count)
+            report_error($sformatf("top_ambig.hex expects AMBIG on %0d of %0d records, and must mix set and clear",
+                                   ambig_expected, record_count));
+
+        start_stream(0, record_count);
+        wait_stream(400000);
+        wait_drain(40000);
+        final_quiet(300);
+        if (candidate_count != record_count)
+            report_error($sformatf("%0d of %0d records were accepted", candidate_count, record_count));
+        report_ambig();
+        if (ambig_results != ambig_expected)
+            report_error($sformatf("AMBIG set on %0d results, expected on %0d", ambig_results, ambig_expected));
+
+        for (int engine = 0; engine < ENGINES; engine++)
+            ambig_engine[engine] = 0;
+        for (int serial = 0; serial < candidate_count; serial++) begin
+            automatic int engine = candidate_engine[serial];
+            if (candidate_done[serial] && engine >= 0 && record_expected[candidate_record[serial]][95] === 1'b1)
+                ambig_engine[engine]++;
+        end
+        for (int engine = 0; engine < ENGINES; engine++) begin
+            $display("[%0.3f ns] engine %0d: %0d ambiguous results", $realtime, engine, ambig_engine[engine]);
+            if (ambig_engine[engine] == 0)
+                report_error($sformatf("engine %0d was given no ambiguous candidate", engine));
+        end
+        check_counters();
+    endtask
+
     // ------------------------------------------------------------------------
     // Resets of each domain
     // ------------------------------------------------------------------------
@@ -1421,10 +1513,10 @@ module barisal_lvd_tb;
         real         apb_reset_ns;
         logic [31:0] data;
 
+        start_up(8'h7F);
         load_vectors("top_workload.hex", record_limit(0));
 
         // Core reset mid-candidate with results waiting
-        apb_write(ADDR_CTRL, 32'h0000_7F01, 4'b1111);
         start_stream(0, 10);
         wait_stream(100000);
         waited = 0;
@@ -1492,7 +1584,7 @@ module barisal_lvd_tb;
             @(posedge core_clk);
         if (candidate_count != phase_start)
             report_error("a candidate was taken after a core reset with ENABLE = 0");
-        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
+        apb_write(ADDR_CTRL, CTRL_RUN, 4'b1111);
         wait_stream(20000);
         wait_drain(40000);
         next += 1;
@@ -1518,6 +1610,10 @@ module barisal_lvd_tb;
         apb_check(ADDR_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF);
         apb_read(ADDR_ID, data);
         check_id_fields(data, "after an APB reset");
+
+        // Release 1.2 clears ENABLE on an APB reset, so the start-up write
+        // follows it
+        start_up(8'hFF);
         wait_stream(400000);
         wait_drain(40000);
         for (int serial = phase_start; serial < candidate_count; serial++)
@@ -1554,13 +1650,14 @@ module barisal_lvd_tb;
         real         settled_ns;
         logic [11:0] unmapped [8];
 
+        start_up(8'hFF);
         load_vectors("top_random.hex", record_limit(0));
 
-        // Reset values
+        // Reset values, and CTRL as the start-up wrote it
         apb_read(ADDR_ID, data);
         check_id_fields(data, "after the APB reset");
         list_acs = int'(data[3:0]);
-        apb_check(ADDR_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF);
+        apb_check(ADDR_CTRL, CTRL_RUN, 32'hFFFF_FFFF);
         apb_check(ADDR_STATUS, 32'd0, 32'h0001_FFFF);
         apb_check(ADDR_CANDIDATES, 32'd0, 32'hFFFF_FFFF);
         apb_check(ADDR_OUTCOMES, 32'd0, 32'hFFFF_FFFF);
@@ -1580,7 +1677,7 @@ module barisal_lvd_tb;
         if (data[3:0] !== 4'(list_acs))
             report_error($sformatf("ID after refused writes reads %h: LIST_ACS (bits 3:0) is %h, expected %h",
                                    data, data[3:0], 4'(list_acs)));
-        apb_check(ADDR_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF);
+        apb_check(ADDR_CTRL, CTRL_RUN, 32'hFFFF_FFFF);
         apb_check(ADDR_CANDIDATES, 32'd0, 32'hFFFF_FFFF);
         apb_check(ADDR_OUTCOMES, 32'd0, 32'hFFFF_FFFF);
 
@@ -1597,8 +1694,8 @@ module barisal_lvd_tb;
         apb_check(ADDR_CTRL, 32'h0000_A500, 32'hFFFF_FFFF);
         apb_write(ADDR_CTRL, 32'h0000_5A01, 4'b0001);
         apb_check(ADDR_CTRL, 32'h0000_A501, 32'hFFFF_FFFF);
-        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
-        apb_check(ADDR_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF);
+        apb_write(ADDR_CTRL, CTRL_RUN, 4'b1111);
+        apb_check(ADDR_CTRL, CTRL_RUN, 32'hFFFF_FFFF);
 
         // Dispatch order and STATUS while no result can leave
         set_res_ready(1'b0);
@@ -1643,7 +1740,7 @@ module barisal_lvd_tb;
         first += 4;
 
         // ENABLE = 0 stops the next first beat only
-        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
+        apb_write(ADDR_CTRL, CTRL_RUN, 4'b1111);
         repeat (10)
             @(posedge pclk);
         longest = longest_record(first, record_count - first);
@@ -1665,7 +1762,7 @@ module barisal_lvd_tb;
         end
         if (candidate_count != accepted_before)
             report_error("a first beat was taken with ENABLE = 0");
-        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
+        apb_write(ADDR_CTRL, CTRL_RUN, 4'b1111);
         wait_stream(20000);
         wait_drain(40000);
         first += 2;
@@ -1682,7 +1779,7 @@ module barisal_lvd_tb;
         if (outstanding != 1)
             report_error("a candidate was decoded with ENGINE_MASK = 0");
         apb_check(ADDR_STATUS, 32'd0, 32'h0000_00FF);
-        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
+        apb_write(ADDR_CTRL, CTRL_RUN, 4'b1111);
         wait_drain(40000);
         first += 1;
 
@@ -1691,6 +1788,55 @@ module barisal_lvd_tb;
         check_counters();
     endtask
 
+    // ------------------------------------------------------------------------
+    // Start-up and version
+    // ------------------------------------------------------------------------
+
+    // LLRs are offered for a stretch of cycles, in which llr_ready must stay
+    // low and no first beat may be taken. The count of offered cycles shows
+    // that the stretch tested something.
+    task automatic check_held(input int cycles, input string when);
+        int offered;
+        int accepted_before;
+
+        offered         = 0;
+        accepted_before = candidate_count;
+        repeat (cycles) begin
+            @(posedge core_clk);
+            if (llr_valid === 1'b1)
+                offered++;
+            if (llr_ready !== 1'b0)
+                report_error($sformatf("llr_ready %b %s", llr_ready, when));
+        end
+        if (candidate_count != accepted_before)
+            report_error($sformatf("%0d candidates taken %s", candidate_count - accepted_before, when));
+        if (offered < cycles - 10)
+            report_error($sformatf("LLRs offered in only %0d of %0d cycles %s", offered, cycles, when));
+        $display("[%0.3f ns] llr_ready low for %0d cycles with LLRs offered in %0d, %s",
+                 $realtime, cycles, offered, when);
+    endtask
+
+    // Both version fields read release 1.2
+    task automatic check_versions();
+        logic [31:0]  id;
+        logic [31:0]  expected;
+        logic [127:0] captured;
+
+        apb_read(ADDR_ID, id);
+        check_id_fields(id, "at start");
+        expected = {ID_BLOCK, 4'h0, ID_VERSION, id[3:0]};
+        $display("[%0.3f ns] ID reads %h, expected %h", $realtime, id, expected);
+
+        tap_enter_idle();
+        tap_scan(1'b0, 32, {96'd0, 32'($urandom)}, captured);
+        check_idcode_fields(captured[31:0], "after the power-on TAP reset");
+        tap_load_ir(IR_IDCODE);
+        tap_scan(1'b0, 32, {96'd0, 32'($urandom)}, captured);
+        check_idcode_fields(captured[31:0], "loaded");
+        expected = {IDCODE_VERSION, IDCODE_PART, 11'd0, 1'b1};
+        $display("[%0.3f ns] IDCODE reads %h, expected %h", $realtime, captured[31:0], expected);
+    endtask
+
     // ------------------------------------------------------------------------
     // Memory BIST
     // ------------------------------------------------------------------------
@@ -1761,6 +1907,7 @@ module barisal_lvd_tb;
         int          phase_start;
         int          waited;
 
+        start_up(8'hFF);
         load_vectors("top_random.hex", record_limit(0));
 
         // TAP basics
@@ -1945,6 +2092,7 @@ module barisal_lvd_tb;
         int          engine;
         logic [95:0] planted;
 
+        start_up(8'hFF);
         if (!$value$plusargs("bist_engine=%d", engine))
             engine = 5;
         planted = expected_fail_flags(8'hFF, 1'b0) | expected_fail_flags(8'hFF, 1'b1);
@@ -2007,6 +2155,7 @@ module barisal_lvd_tb;
             "resets":       watchdog_ns = 150000.0;
             "backpressure": watchdog_ns = 150000.0;
             "lists":        watchdog_ns = 100000.0;
+            "ambig":        watchdog_ns = 100000.0;
             "workload":     watchdog_ns = 200000.0;
             "random":       watchdog_ns = 200000.0;
             "burst":        watchdog_ns = 250000.0;
@@ -2028,6 +2177,7 @@ module barisal_lvd_tb;
             "bist_faults":  run_bist_faults();
             "backpressure": run_backpressure();
             "lists":        run_lists();
+            "ambig":        run_ambig();
             default:        report_error($sformatf("unknown test %s", test_name));
         endcase
 
diff --git a/tb/lvd_engine_tb.sv b/tb/lvd_engine_tb.sv
index b4f6ddc..9c103d2 100644
--- a/tb/lvd_engine_tb.sv
+++ b/tb/lvd_engine_tb.sv
@@ -143,6 +143,7 @@ module lvd_engine_tb;
     bit           last_res_valid;
     logic [95:0]  last_res_data;
     int           results_done;
+    int           ambig_results;
     int           result_cycle [0:MAX_CANDIDATES-1];
     int           result_k [0:MAX_CANDIDATES-1];
     bit           require_pass;
@@ -229,10 +230,15 @@ module lvd_engine_tb;
         if (got[94:88] !== expected[94:88])
             names = {names, " K"};
         if (got[95] !== expected[95])
-            names = {names, " bit95"};
+            names = {names, " AMBIG"};
         return names;
     endfunction
 
+    task automatic report_ambig();
+        $display("AMBIG set on %0d of %0d results (%0.1f%%)", ambig_results, results_done,
+                 results_done == 0 ? 0.0 : 100.0 * real'(ambig_results) / real'(results_done));
+    endtask
+
     task automatic finish_run();
         if (finished)
             return;
@@ -560,6 +566,8 @@ module lvd_engine_tb;
                                       res_data, expected, field_names(res_data, expected)));
         if (require_pass && (res_data[70] !== 1'b1 || expected[70] !== 1'b1))
             fail(candidate, "strong candidate without CRC pass");
+        if (res_data[95] === 1'b1)
+            ambig_results++;
         if (holding > 0)
             holding--;
         result_cycle[results_done % MAX_CANDIDATES] = cycle;
@@ -774,10 +782,36 @@ module lvd_engine_tb;
         $display("FIGURE steady_from_ns %0d", int'(result_cycle[first] * period_ns));
         $display("FIGURE steady_to_ns %0d", int'(result_cycle[results_done - 1] * period_ns));
         $display("K = 80 interval %0d cycles over %0d results, bound %0d", mean, intervals, bound);
+        report_ambig();
         if (mean > bound)
             fail(-1, $sformatf("K = 80 interval %0d cycles exceeds %0d", mean, bound));
     endtask
 
+    // Release 1.2 sets AMBIG when more than one list path matches the mask.
+    // Each ambiguous candidate has two such paths, and the file mixes them
+    // with clean ones, so the whole word, RANK included, is compared.
+    task automatic test_ambig();
+        int          expected_set;
+        logic [95:0] expected;
+
+        load_vectors("tests/cases/eng_ambig.hex");
+        expected_set = 0;
+        for (int candidate = 0; candidate < candidate_count; candidate++) begin
+            expected = expected_result(candidate);
+            if (expected[95] === 1'b1)
+                expected_set++;
+        end
+        if (expected_set == 0 || expected_set == candidate_count)
+            fail(-1, $sformatf("eng_ambig.hex expects AMBIG on %0d of %0d candidates, and must mix set and clear",
+                               expected_set, candidate_count));
+
+        queue_candidates(candidate_count);
+        wait_drained();
+        report_ambig();
+        if (ambig_results != expected_set)
+            fail(-1, $sformatf("AMBIG set on %0d results, expected on %0d", ambig_results, expected_set));
+    endtask
+
     task automatic test_random();
         load_vectors("tests/cases/eng_random.hex");
         queue_candidates(candidate_count);
@@ -1041,6 +1075,7 @@ module lvd_engine_tb;
         last_res_valid = 1'b0;
         last_res_data = '0;
         results_done = 0;
+        ambig_results = 0;
         require_pass = 1'b0;
         stall_cycles = 0;
         list_acs = 4'd8;
@@ -1087,6 +1122,7 @@ module lvd_engine_tb;
             end
             "ties":         test_stream("tests/cases/eng_ties.hex");
             "lists":        test_stream("tests/cases/eng_lists.hex");
+            "ambig":        test_ambig();
             "decisions": begin
                 test_stream("tests/cases/eng_rows.hex");
                 test_stream("tests/cases/eng_best.hex");
