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
index 972edfb..3180b60 100644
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
@@ -130,6 +135,7 @@ module barisal_lvd_tb;
     int           record_carrier  [MAX_RECORDS];
     bit           record_error    [MAX_RECORDS];
     logic [95:0]  record_expected [MAX_RECORDS];
+    int           record_origin   [MAX_RECORDS];
 
     // Accepted candidates, in order of their first beat
     int  candidate_count  = 0;
@@ -143,6 +149,7 @@ module barisal_lvd_tb;
     int  tag_owner           [64];
     int  outstanding      = 0;
     int  results_received = 0;
+    int  ambig_results    = 0;
     int  engine_last_serial [ENGINES];
 
     // Counts since the last core reset
@@ -319,6 +326,7 @@ module barisal_lvd_tb;
             record_error[index]    = vectors[position][24];
             record_start[index]    = position + 1;
             record_expected[index] = vectors[position + beats + 1][95:0];
+            record_origin[index]   = index;
             if (vectors[position + beats][48] !== 1'b1)
                 report_error($sformatf("%s: record %0d does not end with llr_last", name, index));
             if (vectors[position + 1][95:90] !== record_expected[index][69:64])
@@ -532,7 +540,7 @@ module barisal_lvd_tb;
         if (actual[94:88] !== expected[94:88])
             text = {text, $sformatf(" K %0d/%0d", actual[94:88], expected[94:88])};
         if (actual[95] !== expected[95])
-            text = {text, " bit 95"};
+            text = {text, $sformatf(" AMBIG %b/%b", actual[95], expected[95])};
         return text;
     endfunction
 
@@ -570,8 +578,9 @@ module barisal_lvd_tb;
                 engine = int'(data[85:83]);
         end
         if (compared !== expected)
-            report_error($sformatf("record %0d tag %0d: result %h, expected %h:%s",
-                                   index, tag, data, expected, field_differences(compared, expected)));
+            report_error($sformatf("record %0d%s tag %0d: result %h, expected %h:%s", index,
+                                   record_origin[index] == index ? "" : $sformatf(" (copy of %0d)", record_origin[index]),
+                                   tag, data, expected, field_differences(compared, expected)));
 
         if (engine >= 0) begin
             if (serial <= engine_last_serial[engine])
@@ -585,6 +594,8 @@ module barisal_lvd_tb;
         tag_owner[tag]              = -1;
         outstanding--;
         results_received++;
+        if (data[95] === 1'b1)
+            ambig_results++;
         if (expected[87:86] != 2'd0)
             count_error_results++;
         else if (expected[70])
@@ -822,6 +833,27 @@ module barisal_lvd_tb;
             report_error($sformatf("refused read of 0x%03h returned %h", address, data));
     endtask
 
+    // A transfer to another slave of the bus. PENABLE is common to all
+    // slaves and PSEL is not, so this block sees the access phase with psel
+    // low, for as many cycles as the other slave adds wait states. The task
+    // returns at the edge that ends the access phase, so that a transfer of
+    // this block can follow back to back.
+    task automatic apb_foreign_transfer(input bit write, input logic [11:0] address,
+                                        input logic [31:0] write_data, input int wait_states);
+        @(negedge pclk);
+        psel    <= 1'b0;
+        penable <= 1'b0;
+        pwrite  <= write;
+        paddr   <= address;
+        pwdata  <= write ? write_data : $urandom;
+        pstrb   <= write ? 4'b1111 : 4'b0000;
+        pprot   <= 3'($urandom);
+        @(negedge pclk);
+        penable <= 1'b1;
+        repeat (wait_states + 1)
+            @(posedge pclk);
+    endtask
+
     // Each field is judged alone, so that an error names the field
     function automatic void check_id_fields(input logic [31:0] id, input string when);
         if (id[31:16] !== ID_BLOCK)
@@ -845,6 +877,21 @@ module barisal_lvd_tb;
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
@@ -1239,16 +1286,30 @@ module barisal_lvd_tb;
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
@@ -1257,6 +1318,7 @@ module barisal_lvd_tb;
         wait_drain(40000);
         final_quiet(300);
         report_interval("k80_cycles", 0, candidate_count, 240.0 * 64.0 / list_acs + 300.0);
+        report_ambig();
         check_transfer_times(0, candidate_count);
         check_counters();
     endtask
@@ -1266,6 +1328,7 @@ module barisal_lvd_tb;
         real burst_ns;
         int  carriers;
 
+        start_up(8'hFF);
         read_list_acs();
         if (list_acs == 4)
             load_vectors("top_burst3.hex", record_limit(0));
@@ -1292,6 +1355,7 @@ module barisal_lvd_tb;
     endtask
 
     task automatic run_random();
+        start_up(8'hFF);
         gap_percent   = 30;
         ready_percent = 60;
         load_vectors("top_random.hex", record_limit(0));
@@ -1306,6 +1370,7 @@ module barisal_lvd_tb;
     task automatic run_errors();
         int error_records;
 
+        start_up(8'hFF);
         gap_percent   = 10;
         ready_percent = 80;
         load_vectors("top_errors.hex", record_limit(0));
@@ -1330,6 +1395,7 @@ module barisal_lvd_tb;
     task automatic run_k24();
         logic [7:0] used;
 
+        start_up(8'hFF);
         read_list_acs();
         load_vectors("top_k24.hex", record_limit(0));
         start_stream(0, record_count);
@@ -1347,6 +1413,7 @@ module barisal_lvd_tb;
     task automatic run_backpressure();
         int pattern [8];
 
+        start_up(8'hFF);
         pattern = '{3000, 40, 1500, 3, 800, 1, 2500, 12};
         load_vectors("top_random.hex", record_limit(60));
         set_res_ready(1'b0);
@@ -1398,14 +1465,323 @@ module barisal_lvd_tb;
         end
     endtask
 
+    // ------------------------------------------------------------------------
+    // Start windows that wrap past step K-1
+    // ------------------------------------------------------------------------
+
+    localparam int INTERLEAVER_COLUMNS [32] = '{1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
+                                                0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30};
+    localparam int MARGIN_LIMIT = 31;
+
+    function automatic int interleave_position(input int i, input int k);
+        int rows;
+        int dummies;
+        int column;
+        int permuted;
+        int removed;
+
+        rows     = (k + 31) / 32;
+        dummies  = 32 * rows - k;
+        column   = (dummies + i) % 32;
+        permuted = 0;
+        while (INTERLEAVER_COLUMNS[permuted] != column)
+            permuted++;
+        removed = (column < dummies) ? 1 : 0;
+        for (int j = 0; j < permuted; j++)
+            if (INTERLEAVER_COLUMNS[j] < dummies)
+                removed++;
+        return permuted * rows + (dummies + i) / 32 - removed;
+    endfunction
+
+    // Code bits of the step from state word[5:0] with input word[6], o_0 in bit 0
+    function automatic logic [2:0] code_bits(input logic [6:0] word);
+        return {^(word & 7'o165), ^(word & 7'o171), ^(word & 7'o133)};
+    endfunction
+
+    // Start step of the list pass for a record, from its beats through
+    // de-rate-matching, the first pass and the most reliable window. Metrics
+    // are plain integers here, which order as the ten-bit modulo metrics do
+    // within their spread of 405.
+    function automatic int start_step(input int index, output int k);
+        logic [31:0] descriptor;
+        int          energy;
+        int          shift;
+        int          accumulator [240];
+        int          branch [80][8];
+        int          metric [64];
+        int          next_metric [64];
+        bit          decision [80][64];
+        int          margin [80][64];
+        int          reliability [80];
+        int          state;
+        int          best_state;
+        int          best_step;
+        int          best_window;
+
+        descriptor = vectors[record_start[index]][95:64];
+        k          = int'(descriptor[22:16]);
+        case (descriptor[25:23])
+            3'd0:    energy = 72;
+            3'd1:    energy = 144;
+            3'd2:    energy = 288;
+            3'd3:    energy = 576;
+            3'd4:    energy = 1920;
+            default: energy = 1728;
+        endcase
+        shift = 5;
+        for (int s = 5; s >= 0; s--)
+            if ((3 * k) << s >= energy)
+                shift = s;
+
+        // De-rate-matching
+        for (int position = 0; position < 3 * k; position++)
+            accumulator[position] = 0;
+        for (int beat = 0; beat < energy / 8; beat++)
+            for (int lane = 0; lane < 8; lane++) begin
+                automatic int position = (8 * beat + lane) % (3 * k);
+                automatic int sum = accumulator[position]
+                                  + int'($signed(vectors[record_start[index] + beat][6 * lane +: 6]));
+                accumulator[position] = (sum > 511) ? 511 : (sum < -512) ? -512 : sum;
+            end
+
+        // Branch metrics, o_0 in bit 0
+        for (int i = 0; i < k; i++) begin
+            automatic int soft_value [3];
+            for (int n = 0; n < 3; n++) begin
+                automatic int value = accumulator[n * k + interleave_position(i, k)] >>> shift;
+                soft_value[n] = (value > 15) ? 15 : (value < -15) ? -15 : value;
+            end
+            for (int bits = 0; bits < 8; bits++) begin
+                branch[i][bits] = 0;
+                for (int n = 0; n < 3; n++)
+                    branch[i][bits] += bits[n] ? ((soft_value[n] > 0) ? soft_value[n] : 0)
+                                               : ((soft_value[n] < 0) ? -soft_value[n] : 0);
+            end
+        end
+
+        // First pass over two turns, the second one kept
+        for (int s = 0; s < 64; s++)
+            metric[s] = 0;
+        for (int turn = 0; turn < 2; turn++)
+            for (int i = 0; i < k; i++) begin
+                for (int target = 0; target < 64; target++) begin
+                    automatic int low      = (target % 32) * 2;
+                    automatic int metric_a = metric[low] + branch[i][code_bits(7'((target / 32) * 64 + low))];
+                    automatic int metric_b = metric[low + 1] + branch[i][code_bits(7'((target / 32) * 64 + low + 1))];
+                    next_metric[target] = (metric_b < metric_a) ? metric_b : metric_a;
+                    decision[i][target] = (metric_b < metric_a);
+                    margin[i][target]   = (metric_a > metric_b) ? metric_a - metric_b : metric_b - metric_a;
+                    if (margin[i][target] > MARGIN_LIMIT)
+                        margin[i][target] = MARGIN_LIMIT;
+                end
+                metric = next_metric;
+            end
+        best_state = 0;
+        for (int s = 1; s < 64; s++)
+            if (metric[s] < metric[best_state])
+                best_state = s;
+
+        // Traceback and the most reliable window, lowest step among equals
+        state = best_state;
+        for (int i = k - 1; i >= 0; i--) begin
+            reliability[i] = margin[i][state];
+            state = (state % 32) * 2 + int'(decision[i][state]);
+        end
+        best_step   = 0;
+        best_window = -1;
+        for (int p = 0; p < k; p++) begin
+            automatic int window = MARGIN_LIMIT;
+            for (int n = 0; n < 6; n++)
+                if (reliability[(p + n) % k] < window)
+                    window = reliability[(p + n) % k];
+            if (window > best_window) begin
+                best_window = window;
+                best_step   = p;
+            end
+        end
+        return best_step;
+    endfunction
+
+    // The copy differs from its record in the tag alone
+    function automatic int copy_record(input int index, input logic [5:0] tag);
+        int copy;
+        int start;
+
+        copy  = record_count;
+        start = record_start[copy - 1] + record_beats[copy - 1] + 2;
+        if (copy >= MAX_RECORDS || start + record_beats[index] >= VECTOR_DEPTH) begin
+            report_error("no room for a copy of a record");
+            return -1;
+        end
+        for (int beat = 0; beat <= record_beats[index]; beat++)
+            vectors[start + beat] = vectors[record_start[index] + beat];
+        vectors[start][95:90] = tag;
+        record_start[copy]    = start;
+        record_beats[copy]    = record_beats[index];
+        record_carrier[copy]  = record_carrier[index];
+        record_error[copy]    = record_error[index];
+        record_expected[copy] = {record_expected[index][95:70], tag, record_expected[index][63:0]};
+        record_origin[copy]   = index;
+        record_count++;
+        return copy;
+    endfunction
+
+    // A start window that ends past step K-1 wraps to the first margins of
+    // the traceback, which the engine must keep aside and replay. Up to two
+    // records of the file that start there are sent to every engine in turn,
+    // as copies pinned by ENGINE_MASK. The mask moves on once STATUS shows
+    // that the engine holds its copy. Holding results back does not pin them,
+    // because the top stops counting a candidate once the merge takes its
+    // result.
+    task automatic check_wrapped_windows();
+        int          chosen [2];
+        int          found;
+        int          k;
+        int          step;
+        int          first_copy;
+        int          phase_start;
+        int          polls;
+        logic [23:0] order;
+        logic [31:0] status;
+
+        found = 0;
+        for (int index = 0; index < record_count && found < 2; index++) begin
+            if (record_error[index])
+                continue;
+            step = start_step(index, k);
+            if (step > k - 6) begin
+                $display("[%0.3f ns] record %0d (K = %0d) starts at step %0d, a window that wraps",
+                         $realtime, index, k, step);
+                chosen[found++] = index;
+            end
+        end
+        if (found == 0) begin
+            report_error("no record starts from a window that wraps past step K-1");
+            return;
+        end
+
+        first_copy = record_count;
+        for (int copy = 0; copy < found * ENGINES; copy++)
+            if (copy_record(chosen[copy / ENGINES], 6'(copy)) < 0)
+                return;
+        $display("[%0.3f ns] records %0d to %0d are copies of those, one for each engine",
+                 $realtime, first_copy, record_count - 1);
+
+        phase_start = candidate_count;
+        for (int round = 0; round < found; round++) begin
+            for (int engine = 0; engine < ENGINES; engine++) begin
+                start_up(8'(1 << engine));
+                start_stream(first_copy + round * ENGINES + engine, 1);
+                wait_stream(20000);
+                polls = 0;
+                do begin
+                    apb_read(ADDR_STATUS, status);
+                    polls++;
+                end while (status[engine] !== 1'b1 && polls < 64);
+                if (status[engine] !== 1'b1)
+                    report_error($sformatf("STATUS never showed engine %0d holding its copy of record %0d",
+                                           engine, chosen[round]));
+            end
+            wait_drain(40000);
+        end
+        start_up(8'hFF);
+
+        for (int engine = 0; engine < ENGINES; engine++)
+            order[3 * engine +: 3] = 3'(engine);
+        for (int round = 0; round < found; round++)
+            check_dispatch(phase_start + round * ENGINES, ENGINES, {24'd0, order},
+                           $sformatf("copies of record %0d", chosen[round]));
+    endtask
+
     task automatic run_lists();
+        int file_candidates;
+
+        start_up(8'hFF);
         load_vectors("top_lists.hex", record_limit(0));
         start_stream(0, record_count);
         wait_stream(1000000);
         wait_drain(40000);
         final_quiet(300);
-        check_transfer_times(0, candidate_count);
-        check_list_reach(0, candidate_count);
+        file_candidates = candidate_count;
+        check_transfer_times(0, file_candidates);
+        check_list_reach(0, file_candidates);
+        check_wrapped_windows();
+        final_quiet(300);
+        check_counters();
+    endtask
+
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
+        int          ambig_expected;
+        int          ambig_engine [ENGINES];
+        int          rank_checked [4];
+        int          ambig_checked [4];
+        int          dist_checked;
+        logic [95:0] expected;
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
+
+        // Checked results by released rank, since take_result compares them
+        // whole. A stuck AMBIG deep in the list shows only if ranks 2 and 3
+        // hold both kinds.
+        for (int rank = 0; rank < 4; rank++) begin
+            rank_checked[rank] = 0;
+            ambig_checked[rank] = 0;
+        end
+        dist_checked = 0;
+        for (int serial = 0; serial < candidate_count; serial++) begin
+            expected = record_expected[candidate_record[serial]];
+            if (candidate_done[serial] && expected[87:86] == 2'd0 && expected[70] === 1'b1) begin
+                rank_checked[expected[72:71]]++;
+                ambig_checked[expected[72:71]] += expected[95];
+                dist_checked += expected[95] && expected[82:73] != 10'd0;
+            end
+        end
+        for (int rank = 0; rank < 4; rank++)
+            $display("[%0.3f ns] rank %0d: %0d results checked, %0d with AMBIG", $realtime, rank,
+                     rank_checked[rank], ambig_checked[rank]);
+        $display("[%0.3f ns] AMBIG with DIST above 0: %0d results checked", $realtime, dist_checked);
+        if (ambig_checked[2] == 0 || rank_checked[2] == ambig_checked[2] || rank_checked[3] == 0 || dist_checked == 0)
+            report_error("top_ambig.hex must give AMBIG at rank 2, single matches at ranks 2 and 3, and AMBIG with DIST above 0");
         check_counters();
     endtask
 
@@ -1421,10 +1797,10 @@ module barisal_lvd_tb;
         real         apb_reset_ns;
         logic [31:0] data;
 
+        start_up(8'h7F);
         load_vectors("top_workload.hex", record_limit(0));
 
         // Core reset mid-candidate with results waiting
-        apb_write(ADDR_CTRL, 32'h0000_7F01, 4'b1111);
         start_stream(0, 10);
         wait_stream(100000);
         waited = 0;
@@ -1492,7 +1868,7 @@ module barisal_lvd_tb;
             @(posedge core_clk);
         if (candidate_count != phase_start)
             report_error("a candidate was taken after a core reset with ENABLE = 0");
-        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
+        apb_write(ADDR_CTRL, CTRL_RUN, 4'b1111);
         wait_stream(20000);
         wait_drain(40000);
         next += 1;
@@ -1518,6 +1894,10 @@ module barisal_lvd_tb;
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
@@ -1553,14 +1933,19 @@ module barisal_lvd_tb;
         int          accepted_before;
         real         settled_ns;
         logic [11:0] unmapped [8];
+        logic [11:0] mapped [5];
+        logic [31:0] original [5];
+        logic [31:0] foreign_data [4];
 
+        start_up(8'hFF);
         load_vectors("top_random.hex", record_limit(0));
+        mapped = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_CANDIDATES, ADDR_OUTCOMES};
 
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
@@ -1580,7 +1965,7 @@ module barisal_lvd_tb;
         if (data[3:0] !== 4'(list_acs))
             report_error($sformatf("ID after refused writes reads %h: LIST_ACS (bits 3:0) is %h, expected %h",
                                    data, data[3:0], 4'(list_acs)));
-        apb_check(ADDR_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF);
+        apb_check(ADDR_CTRL, CTRL_RUN, 32'hFFFF_FFFF);
         apb_check(ADDR_CANDIDATES, 32'd0, 32'hFFFF_FFFF);
         apb_check(ADDR_OUTCOMES, 32'd0, 32'hFFFF_FFFF);
 
@@ -1597,8 +1982,41 @@ module barisal_lvd_tb;
         apb_check(ADDR_CTRL, 32'h0000_A500, 32'hFFFF_FFFF);
         apb_write(ADDR_CTRL, 32'h0000_5A01, 4'b0001);
         apb_check(ADDR_CTRL, 32'h0000_A501, 32'hFFFF_FFFF);
-        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
-        apb_check(ADDR_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF);
+        apb_write(ADDR_CTRL, CTRL_RUN, 4'b1111);
+        apb_check(ADDR_CTRL, CTRL_RUN, 32'hFFFF_FFFF);
+
+        // Writes to another slave, with up to three wait states
+        foreach (mapped[index])
+            apb_read(mapped[index], original[index]);
+        foreign_data = '{32'h0000_0000, 32'h0000_5A00, 32'hFFFF_00FE, 32'h0000_A500};
+        foreach (foreign_data[index])
+            apb_foreign_transfer(1'b1, ADDR_CTRL, foreign_data[index], index);
+        foreach (mapped[index])
+            apb_foreign_transfer(1'b1, mapped[index], ~original[index], index % 4);
+        apb_foreign_transfer(1'b1, 12'h014, $urandom, 2);
+        apb_foreign_transfer(1'b1, ADDR_CTRL, 32'h0000_0000, 3);
+        foreach (mapped[index]) begin
+            apb_read(mapped[index], data);
+            if (data !== original[index])
+                report_error($sformatf("register 0x%03h reads %h after writes to another slave, %h before",
+                                       mapped[index], data, original[index]));
+        end
+
+        // Reads of another slave, each followed at once by one of this block
+        apb_foreign_transfer(1'b0, 12'h800, 32'd0, 0);
+        apb_check(ADDR_CTRL, CTRL_RUN, 32'hFFFF_FFFF);
+        apb_foreign_transfer(1'b0, ADDR_CTRL, 32'd0, 2);
+        apb_check_refused(1'b0, 12'h014);
+        apb_foreign_transfer(1'b0, ADDR_STATUS, 32'd0, 1);
+        apb_check(ADDR_ID, original[0], 32'hFFFF_FFFF);
+
+        // A write of this block right after a write to another slave
+        apb_foreign_transfer(1'b1, ADDR_CTRL, 32'h0000_0000, 1);
+        apb_write(ADDR_CTRL, 32'h0000_3C01, 4'b1111);
+        apb_foreign_transfer(1'b1, ADDR_CTRL, 32'h0000_FF00, 0);
+        apb_check(ADDR_CTRL, 32'h0000_3C01, 32'hFFFF_FFFF);
+        apb_write(ADDR_CTRL, CTRL_RUN, 4'b1111);
+        apb_check(ADDR_CTRL, CTRL_RUN, 32'hFFFF_FFFF);
 
         // Dispatch order and STATUS while no result can leave
         set_res_ready(1'b0);
@@ -1643,7 +2061,7 @@ module barisal_lvd_tb;
         first += 4;
 
         // ENABLE = 0 stops the next first beat only
-        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
+        apb_write(ADDR_CTRL, CTRL_RUN, 4'b1111);
         repeat (10)
             @(posedge pclk);
         longest = longest_record(first, record_count - first);
@@ -1665,7 +2083,7 @@ module barisal_lvd_tb;
         end
         if (candidate_count != accepted_before)
             report_error("a first beat was taken with ENABLE = 0");
-        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
+        apb_write(ADDR_CTRL, CTRL_RUN, 4'b1111);
         wait_stream(20000);
         wait_drain(40000);
         first += 2;
@@ -1682,7 +2100,7 @@ module barisal_lvd_tb;
         if (outstanding != 1)
             report_error("a candidate was decoded with ENGINE_MASK = 0");
         apb_check(ADDR_STATUS, 32'd0, 32'h0000_00FF);
-        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
+        apb_write(ADDR_CTRL, CTRL_RUN, 4'b1111);
         wait_drain(40000);
         first += 1;
 
@@ -1691,6 +2109,55 @@ module barisal_lvd_tb;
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
@@ -1761,6 +2228,7 @@ module barisal_lvd_tb;
         int          phase_start;
         int          waited;
 
+        start_up(8'hFF);
         load_vectors("top_random.hex", record_limit(0));
 
         // TAP basics
@@ -1945,6 +2413,7 @@ module barisal_lvd_tb;
         int          engine;
         logic [95:0] planted;
 
+        start_up(8'hFF);
         if (!$value$plusargs("bist_engine=%d", engine))
             engine = 5;
         planted = expected_fail_flags(8'hFF, 1'b0) | expected_fail_flags(8'hFF, 1'b1);
@@ -2007,6 +2476,7 @@ module barisal_lvd_tb;
             "resets":       watchdog_ns = 150000.0;
             "backpressure": watchdog_ns = 150000.0;
             "lists":        watchdog_ns = 100000.0;
+            "ambig":        watchdog_ns = 100000.0;
             "workload":     watchdog_ns = 200000.0;
             "random":       watchdog_ns = 200000.0;
             "burst":        watchdog_ns = 250000.0;
@@ -2028,6 +2498,7 @@ module barisal_lvd_tb;
             "bist_faults":  run_bist_faults();
             "backpressure": run_backpressure();
             "lists":        run_lists();
+            "ambig":        run_ambig();
             default:        report_error($sformatf("unknown test %s", test_name));
         endcase
 
diff --git a/tb/lvd_engine_tb.sv b/tb/lvd_engine_tb.sv
index b4f6ddc..bfb5794 100644
--- a/tb/lvd_engine_tb.sv
+++ b/tb/lvd_engine_tb.sv
@@ -143,8 +143,10 @@ module lvd_engine_tb;
     bit           last_res_valid;
     logic [95:0]  last_res_data;
     int           results_done;
+    int           ambig_results;
     int           result_cycle [0:MAX_CANDIDATES-1];
     int           result_k [0:MAX_CANDIDATES-1];
+    logic [95:0]  result_word [0:MAX_CANDIDATES-1];
     bit           require_pass;
     int           stall_cycles;
 
@@ -229,10 +231,15 @@ module lvd_engine_tb;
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
@@ -560,6 +567,9 @@ module lvd_engine_tb;
                                       res_data, expected, field_names(res_data, expected)));
         if (require_pass && (res_data[70] !== 1'b1 || expected[70] !== 1'b1))
             fail(candidate, "strong candidate without CRC pass");
+        if (res_data[95] === 1'b1)
+            ambig_results++;
+        result_word[candidate] = res_data;
         if (holding > 0)
             holding--;
         result_cycle[results_done % MAX_CANDIDATES] = cycle;
@@ -774,10 +784,82 @@ module lvd_engine_tb;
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
+        logic [95:0] got;
+        int          rank_expected [4];
+        int          rank_got [4];
+        int          ambig_expected [4];
+        int          ambig_got [4];
+        int          dist_expected;
+        int          dist_got;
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
+
+        // Released ranks, AMBIG at each, and AMBIG with DIST above 0
+        for (int rank = 0; rank < 4; rank++) begin
+            rank_expected[rank] = 0;
+            rank_got[rank] = 0;
+            ambig_expected[rank] = 0;
+            ambig_got[rank] = 0;
+        end
+        dist_expected = 0;
+        dist_got = 0;
+        for (int candidate = 0; candidate < candidate_count; candidate++) begin
+            expected = expected_result(candidate);
+            got = result_word[candidate];
+            if (expected[70] === 1'b1) begin
+                rank_expected[expected[72:71]]++;
+                ambig_expected[expected[72:71]] += expected[95];
+                dist_expected += expected[95] && expected[82:73] != 10'd0;
+            end
+            if (got[70] === 1'b1 && !$isunknown(got[72:71])) begin
+                rank_got[got[72:71]]++;
+                ambig_got[got[72:71]] += got[95] === 1'b1;
+                dist_got += got[95] === 1'b1 && got[82:73] != 10'd0;
+            end
+        end
+        for (int rank = 0; rank < 4; rank++) begin
+            $display("rank %0d: %0d results, %0d with AMBIG (expected %0d and %0d)", rank,
+                     rank_got[rank], ambig_got[rank], rank_expected[rank], ambig_expected[rank]);
+            if (rank_got[rank] != rank_expected[rank] || ambig_got[rank] != ambig_expected[rank])
+                fail(-1, $sformatf("rank %0d released %0d times with AMBIG on %0d, expected %0d and %0d", rank,
+                                   rank_got[rank], ambig_got[rank], rank_expected[rank], ambig_expected[rank]));
+        end
+        $display("AMBIG with DIST above 0: %0d results (expected %0d)", dist_got, dist_expected);
+        if (dist_got != dist_expected)
+            fail(-1, $sformatf("AMBIG with DIST above 0 on %0d results, expected on %0d", dist_got, dist_expected));
+
+        // A stuck AMBIG deep in the list shows only if the file has both kinds there
+        if (ambig_expected[2] == 0 || rank_expected[2] == ambig_expected[2] || rank_expected[3] == 0
+            || dist_expected == 0)
+            fail(-1, "eng_ambig.hex must hold AMBIG at rank 2, single matches at ranks 2 and 3, and AMBIG with DIST above 0");
+    endtask
+
     task automatic test_random();
         load_vectors("tests/cases/eng_random.hex");
         queue_candidates(candidate_count);
@@ -1041,6 +1123,7 @@ module lvd_engine_tb;
         last_res_valid = 1'b0;
         last_res_data = '0;
         results_done = 0;
+        ambig_results = 0;
         require_pass = 1'b0;
         stall_cycles = 0;
         list_acs = 4'd8;
@@ -1087,6 +1170,7 @@ module lvd_engine_tb;
             end
             "ties":         test_stream("tests/cases/eng_ties.hex");
             "lists":        test_stream("tests/cases/eng_lists.hex");
+            "ambig":        test_ambig();
             "decisions": begin
                 test_stream("tests/cases/eng_rows.hex");
                 test_stream("tests/cases/eng_best.hex");
