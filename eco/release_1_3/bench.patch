diff --git a/tb/barisal_lvd_tb.sv b/tb/barisal_lvd_tb.sv
index 3180b60..bf18243 100644
--- a/tb/barisal_lvd_tb.sv
+++ b/tb/barisal_lvd_tb.sv
@@ -21,6 +21,7 @@ module barisal_lvd_tb;
     localparam real TCK_PERIOD     = 40.0;
     localparam real TRANSFER_SLACK = 24.0;
     localparam int  PAST_END       = 24;
+    localparam int  TRAIN_DEPTH    = 128;
 
     localparam logic [11:0] ADDR_ID         = 12'h000;
     localparam logic [11:0] ADDR_CTRL       = 12'h004;
@@ -32,8 +33,8 @@ module barisal_lvd_tb;
     localparam logic [31:0] CTRL_DEFAULT    = 32'h0000_FF00;
     localparam logic [31:0] CTRL_RUN        = 32'h0000_FF01;
     localparam logic [15:0] ID_BLOCK        = 16'h4C56;
-    localparam logic [7:0]  ID_VERSION      = 8'h12;
-    localparam logic [3:0]  IDCODE_VERSION  = 4'h3;
+    localparam logic [7:0]  ID_VERSION      = 8'h13;
+    localparam logic [3:0]  IDCODE_VERSION  = 4'h4;
     localparam logic [15:0] IDCODE_PART     = 16'hB1D0;
 
     // Core cycles with LLRs offered before the start-up write
@@ -191,6 +192,25 @@ module barisal_lvd_tb;
     real        bist_seen_ns [ENGINES];
     bit         bist_polling      = 1'b0;
 
+    // Edge times and accepted beats
+    real core_rise_ns  = 0.0;
+    real pclk_rise_ns  = 0.0;
+    int  pclk_rises    = 0;
+    int  beats_taken   = 0;
+    real beat_first_ns = 0.0;
+    real beat_last_ns  = 0.0;
+
+    // Back-to-back APB reads
+    logic [11:0] train_address [TRAIN_DEPTH];
+    logic [31:0] train_data    [TRAIN_DEPTH];
+    real         train_done_ns [TRAIN_DEPTH];
+    int          train_edge    [TRAIN_DEPTH];
+    int          train_length   = 0;
+    real         train_until_ns = 0.0;
+
+    // Another vector file, read to import a record
+    logic [127:0] import_words [VECTOR_DEPTH];
+
     // ========================================================================
     // Reporting
     // ========================================================================
@@ -353,6 +373,109 @@ module barisal_lvd_tb;
         return best;
     endfunction
 
+    function automatic int find_record(input int k, input int ecode);
+        for (int index = 0; index < record_count; index++)
+            if (!record_error[index] && vectors[record_start[index]][86:80] == 7'(k)
+                && vectors[record_start[index]][89:87] == 3'(ecode))
+                return index;
+        return -1;
+    endfunction
+
+    function automatic int find_decoded(input int first, input bit pass);
+        for (int index = first; index < record_count; index++)
+            if (!record_error[index] && record_expected[index][70] == pass)
+                return index;
+        return -1;
+    endfunction
+
+    // The first beats of a record with llr_last on the final one, which
+    // gives an error result with ERROR = 3 (early last)
+    function automatic int early_last_record(input int index, input int beats, input logic [5:0] tag);
+        int         copy;
+        int         start;
+        logic [6:0] k;
+
+        copy  = record_count;
+        start = record_start[copy - 1] + record_beats[copy - 1] + 2;
+        if (copy >= MAX_RECORDS || start + beats >= VECTOR_DEPTH || beats >= record_beats[index]) begin
+            report_error("no room for an early-last record");
+            return -1;
+        end
+        k = vectors[record_start[index]][86:80];
+        for (int beat = 0; beat < beats; beat++) begin
+            vectors[start + beat]     = vectors[record_start[index] + beat];
+            vectors[start + beat][48] = (beat == beats - 1);
+        end
+        vectors[start][95:90] = tag;
+        record_start[copy]    = start;
+        record_beats[copy]    = beats;
+        record_carrier[copy]  = 0;
+        record_error[copy]    = 1'b1;
+        record_expected[copy] = {1'b0, k, 2'd3, 3'd0, 10'd0, 2'd0, 1'b0, tag, 64'd0};
+        record_origin[copy]   = index;
+        vectors[start + beats] = {32'd0, record_expected[copy]};
+        record_count++;
+        return copy;
+    endfunction
+
+    // Appends the first clean record of another file with the given K and
+    // ECODE, under a new tag
+    task automatic import_record(input string name, input int k, input int ecode, input logic [5:0] tag,
+                                 output int copy);
+        string path;
+        int    handle;
+        int    position;
+        int    total;
+        int    beats;
+        int    start;
+
+        copy   = -1;
+        path   = {"tests/cases/", name};
+        handle = $fopen(path, "r");
+        if (handle == 0) begin
+            report_error($sformatf("vector file %s cannot be read", path));
+            return;
+        end
+        $fclose(handle);
+        for (int index = 0; index < VECTOR_DEPTH; index++)
+            import_words[index] = '0;
+        $readmemh(path, import_words);
+
+        total    = int'(import_words[0][15:0]);
+        position = 1;
+        for (int index = 0; index < total && copy < 0; index++) begin
+            beats = int'(import_words[position][15:0]);
+            if (beats == 0 || position + beats + 1 >= VECTOR_DEPTH)
+                break;
+            if (!import_words[position][24] && import_words[position + 1][86:80] == 7'(k)
+                && import_words[position + 1][89:87] == 3'(ecode)) begin
+                copy  = record_count;
+                start = record_start[copy - 1] + record_beats[copy - 1] + 2;
+                if (copy >= MAX_RECORDS || start + beats >= VECTOR_DEPTH) begin
+                    report_error("no room for an imported record");
+                    copy = -1;
+                    return;
+                end
+                for (int beat = 0; beat <= beats; beat++)
+                    vectors[start + beat] = import_words[position + 1 + beat];
+                vectors[start][95:90] = tag;
+                record_start[copy]    = start;
+                record_beats[copy]    = beats;
+                record_carrier[copy]  = int'(import_words[position][23:16]);
+                record_error[copy]    = 1'b0;
+                record_expected[copy] = {import_words[position + beats + 1][95:70], tag,
+                                         import_words[position + beats + 1][63:0]};
+                record_origin[copy]   = copy;
+                record_count++;
+                $display("[%0.3f ns] %s: record %0d (K = %0d, ECODE %0d) appended as record %0d",
+                         $realtime, name, index, k, ecode, copy);
+            end
+            position += beats + 2;
+        end
+        if (copy < 0)
+            report_error($sformatf("%s holds no clean record with K = %0d and ECODE %0d", name, k, ecode));
+    endtask
+
     // ========================================================================
     // LLR source
     // ========================================================================
@@ -653,6 +776,25 @@ module barisal_lvd_tb;
         end
     end
 
+    // ========================================================================
+    // Edge times and accepted beats
+    // ========================================================================
+
+    always @(posedge core_clk) begin
+        core_rise_ns = $realtime;
+        if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
+            if (beats_taken == 0)
+                beat_first_ns = $realtime;
+            beat_last_ns = $realtime;
+            beats_taken++;
+        end
+    end
+
+    always @(posedge pclk) begin
+        pclk_rise_ns = $realtime;
+        pclk_rises++;
+    end
+
     // ========================================================================
     // APB-side checks, every cycle
     // ========================================================================
@@ -675,10 +817,14 @@ module barisal_lvd_tb;
                 report_error("pready unknown");
             if ($isunknown(pslverr))
                 report_error("pslverr unknown");
-            if ((apb_low_edges >= 4 || (apb_high_edges >= 1 && apb_high_edges <= 4)) && pready !== 1'b0)
-                report_error("pready high during an APB reset or in the two cycles after it");
-            if (apb_high_edges >= 6 && pready !== 1'b1)
-                report_error("pready low outside reset");
+            if (apb_low_edges >= 4 && pready !== 1'b0)
+                report_error("pready high during an APB reset");
+            if (apb_high_edges >= 1 && apb_high_edges <= 8 && pready !== 1'b0)
+                report_error($sformatf("pready high at pclk edge %0d after an APB reset, expected low up to edge 8",
+                                       apb_high_edges));
+            if (apb_high_edges >= 9 && pready !== 1'b1)
+                report_error($sformatf("pready low at pclk edge %0d after an APB reset, expected high from edge 9",
+                                       apb_high_edges));
         end
     end
 
@@ -833,6 +979,62 @@ module barisal_lvd_tb;
             report_error($sformatf("refused read of 0x%03h returned %h", address, data));
     endtask
 
+    function automatic string register_name(input logic [11:0] address);
+        case (address)
+            ADDR_ID:         return "ID";
+            ADDR_CTRL:       return "CTRL";
+            ADDR_STATUS:     return "STATUS";
+            ADDR_CANDIDATES: return "CANDIDATES";
+            ADDR_OUTCOMES:   return "OUTCOMES";
+            default:         return $sformatf("0x%03h", address);
+        endcase
+    endfunction
+
+    // Back-to-back reads of train_address, started at a falling pclk edge.
+    // Each setup phase follows the last access phase at once. The train
+    // stops early once train_until_ns has passed, and train_edge counts the
+    // rising edges from its start.
+    task automatic apb_read_train(input int length);
+        int    edges;
+        int    waited;
+        string name;
+
+        edges        = 0;
+        train_length = 0;
+        for (int index = 0; index < length && index < TRAIN_DEPTH && $realtime < train_until_ns; index++) begin
+            name     = register_name(train_address[index]);
+            psel    <= 1'b1;
+            penable <= 1'b0;
+            pwrite  <= 1'b0;
+            paddr   <= train_address[index];
+            pwdata  <= $urandom;
+            pstrb   <= 4'b0000;
+            pprot   <= 3'($urandom);
+            @(posedge pclk);
+            edges++;
+            @(negedge pclk);
+            penable <= 1'b1;
+            waited = 0;
+            do begin
+                @(posedge pclk);
+                edges++;
+                waited++;
+            end while (pready !== 1'b1 && waited < 64);
+            if (pready !== 1'b1)
+                report_error($sformatf("train read %0d of %s never completed", index, name));
+            if (pslverr !== 1'b0)
+                report_error($sformatf("pslverr on train read %0d of %s", index, name));
+            if ($isunknown(prdata))
+                report_error($sformatf("prdata unknown on train read %0d of %s", index, name));
+            train_data[index]    = prdata;
+            train_done_ns[index] = $realtime;
+            train_edge[index]    = edges;
+            train_length++;
+            @(negedge pclk);
+        end
+        apb_idle();
+    endtask
+
     // A transfer to another slave of the bus. PENABLE is common to all
     // slaves and PSEL is not, so this block sees the access phase with psel
     // low, for as many cycles as the other slave adds wait states. The task
@@ -2137,7 +2339,7 @@ module barisal_lvd_tb;
                  $realtime, cycles, offered, when);
     endtask
 
-    // Both version fields read release 1.2
+    // Both version fields read release 1.3
     task automatic check_versions();
         logic [31:0]  id;
         logic [31:0]  expected;
@@ -2430,6 +2632,586 @@ module barisal_lvd_tb;
         check_counters();
     endtask
 
+    // ------------------------------------------------------------------------
+    // Reads right after an APB reset
+    // ------------------------------------------------------------------------
+
+    // Six candidates leave their results, two of them errors. Eight more are
+    // decoded with res_ready held low, so that results back up into an
+    // engine. Counters and STATUS then stand still while the APB domain
+    // alone is reset, and the first read after each reset must return them.
+    // The sign-off bench allows twelve runs, so the directed tests of the
+    // status path follow the run nearest to each, after a core reset that
+    // clears the counters and the candidates in flight.
+    task automatic next_part();
+        gap_percent   = 0;
+        ready_percent = 100;
+        core_reset_pulse(8);
+        repeat (100)
+            @(posedge core_clk);
+    endtask
+
+    task automatic run_apb_release();
+        logic [11:0] registers [3];
+        logic [31:0] expected  [3];
+        logic [31:0] id_expected;
+        int          first;
+        int          pass_index;
+        int          fail_index;
+        int          copies;
+
+        start_up(8'hFF);
+        read_list_acs();
+        load_vectors("top_random.hex", record_limit(0));
+
+        // Tags 0 to 5 pass, fail and error twice, tags 6 to 13 pass
+        first      = record_count;
+        pass_index = -1;
+        fail_index = -1;
+        copies     = 0;
+        for (int pair = 0; pair < 2; pair++) begin
+            pass_index = find_decoded(pass_index + 1, 1'b1);
+            fail_index = find_decoded(fail_index + 1, 1'b0);
+            if (pass_index < 0 || fail_index < 0)
+                break;
+            copies += (copy_record(pass_index, 6'(3 * pair)) >= 0);
+            copies += (copy_record(fail_index, 6'(3 * pair + 1)) >= 0);
+            copies += (early_last_record(pass_index, 2 + 3 * pair, 6'(3 * pair + 2)) >= 0);
+        end
+        for (int tag = 6; tag < 14 && pass_index >= 0; tag++) begin
+            pass_index = find_decoded(pass_index + 1, 1'b1);
+            if (pass_index >= 0)
+                copies += (copy_record(pass_index, 6'(tag)) >= 0);
+        end
+        if (copies != 14) begin
+            report_error($sformatf("top_random.hex gave %0d of the 14 candidates", copies));
+            return;
+        end
+
+        start_stream(first, 6);
+        wait_stream(100000);
+        wait_drain(40000);
+
+        // All eight engines decode, and their results cannot leave
+        set_res_ready(1'b0);
+        start_stream(first + 6, 8);
+        wait_stream(100000);
+        repeat (6000)
+            @(posedge core_clk);
+
+        registers   = '{ADDR_CANDIDATES, ADDR_OUTCOMES, ADDR_STATUS};
+        expected[0] = {16'(count_error_results), 16'(count_accepted)};
+        expected[1] = {16'(count_no_pass), 16'(count_pass)};
+        id_expected = {ID_BLOCK, 4'h0, ID_VERSION, 4'(list_acs)};
+        apb_check(ADDR_CANDIDATES, expected[0], 32'hFFFF_FFFF);
+        apb_check(ADDR_OUTCOMES, expected[1], 32'hFFFF_FFFF);
+        if (res_valid !== 1'b1)
+            report_error("no result waiting before the APB resets");
+        apb_read(ADDR_STATUS, expected[2]);
+        if (expected[2][7:0] == 8'd0 || expected[2][31:8] != 24'd0)
+            report_error($sformatf("STATUS reads %h with results held back, expected engine bits alone", expected[2]));
+        $display("[%0.3f ns] before the APB resets: CANDIDATES %h, OUTCOMES %h, STATUS %h",
+                 $realtime, expected[0], expected[1], expected[2]);
+
+        // One APB reset for each register, six reads of it, then ID and CTRL
+        foreach (registers[position]) begin
+            for (int index = 0; index < 6; index++)
+                train_address[index] = registers[position];
+            train_address[6] = ADDR_ID;
+            train_address[7] = ADDR_CTRL;
+            train_until_ns   = 1.0e12;
+            apb_reset_pulse(6);
+            apb_read_train(8);
+            if (train_length != 8) begin
+                report_error($sformatf("%0d of 8 reads after the APB reset completed", train_length));
+                continue;
+            end
+            if (train_edge[0] != 9)
+                report_error($sformatf("first read of %s after the APB reset completed at pclk edge %0d, expected 9",
+                                       register_name(registers[position]), train_edge[0]));
+            for (int index = 0; index < 6; index++)
+                if (train_data[index] !== expected[position])
+                    report_error($sformatf("read %0d of %s at pclk edge %0d after the APB reset is %h, expected %h",
+                                           index + 1, register_name(registers[position]), train_edge[index],
+                                           train_data[index], expected[position]));
+            if (train_data[6] !== id_expected)
+                report_error($sformatf("ID after the APB reset reads %h, expected %h", train_data[6], id_expected));
+            if (train_data[7] !== CTRL_DEFAULT)
+                report_error($sformatf("CTRL after the APB reset reads %h, expected %h", train_data[7], CTRL_DEFAULT));
+            $display("[%0.3f ns] APB reset: reads of %s completed at pclk edges %0d to %0d, first value %h",
+                     $realtime, register_name(registers[position]), train_edge[0], train_edge[5], train_data[0]);
+            repeat (10)
+                @(posedge pclk);
+        end
+
+        // The APB reset cleared ENABLE
+        apb_write(ADDR_CTRL, CTRL_RUN, 4'b1111);
+        ready_scripted = 1'b0;
+        wait_drain(40000);
+        final_quiet(300);
+        check_counters();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Core reset of four cycles
+    // ------------------------------------------------------------------------
+
+    localparam int  SHORT_RESETS  = 12;
+    localparam int  FALL_LEAD     = 36;
+    localparam real PHASE_LOW_NS  = 0.05;
+    localparam real PHASE_HIGH_NS = 0.43;
+
+    // Time from the preceding pclk rise to the second core_clk rise after a
+    // fall made edges_ahead falling edges from now
+    function automatic real level_phase(input int edges_ahead);
+        real offset;
+        offset = core_rise_ns + real'(edges_ahead + 2) * core_period - pclk_rise_ns;
+        return offset - PCLK_PERIOD * $floor(offset / PCLK_PERIOD);
+    endfunction
+
+    // rst_n falls at a falling core_clk edge and is low at four rises, so
+    // the synchronized reset is low from the second rise to the sixth,
+    // 4.44 ns. The fall is placed so that this level starts in the given
+    // band, 50 to 430 ps after a pclk rise, and no pclk rise meets it. The
+    // fall comes FALL_LEAD core cycles after the search, once the read train
+    // has begun.
+    task automatic short_reset_reads(input int round, input logic [11:0] address, input logic [31:0] held,
+                                     input real band_low, input real band_high, output real phase);
+        real   rise_ns [8];
+        real   clear_ns;
+        real   zero_ns;
+        real   settled_ns;
+        real   released_ns;
+        int    pclk_before;
+        int    pclk_inside;
+        int    searched;
+        bit    found;
+        int    reads_before;
+        int    reads_after;
+        int    seen;
+        string name;
+
+        name     = $sformatf("short reset %0d, %s", round, register_name(address));
+        phase    = 0.0;
+        searched = 0;
+        do begin
+            @(negedge core_clk);
+            searched++;
+            found = level_phase(FALL_LEAD) >= band_low && level_phase(FALL_LEAD) <= band_high;
+        end while (!found && searched < 20000);
+        if (!found) begin
+            report_error($sformatf("%s: no core_clk edge gives a level %0.3f to %0.3f ns after a pclk rise",
+                                   name, band_low, band_high));
+            return;
+        end
+
+        for (int index = 0; index < TRAIN_DEPTH; index++)
+            train_address[index] = address;
+        train_until_ns = 1.0e12;
+        pclk_inside    = -1;
+        fork
+            begin
+                @(negedge pclk);
+                apb_read_train(TRAIN_DEPTH);
+            end
+            begin
+                repeat (FALL_LEAD)
+                    @(negedge core_clk);
+                rst_n <= 1'b0;
+                for (int rise = 1; rise <= 7; rise++) begin
+                    @(posedge core_clk);
+                    rise_ns[rise] = $realtime;
+                    if (rise == 2) begin
+                        phase       = $realtime - pclk_rise_ns;
+                        pclk_before = pclk_rises;
+                    end
+                    if (rise == 6)
+                        pclk_inside = pclk_rises - pclk_before;
+                    if (rise == 4) begin
+                        @(negedge core_clk);
+                        rst_n <= 1'b1;
+                        clear_outstanding();
+                    end
+                end
+                train_until_ns = rise_ns[3] + 300.0;
+            end
+        join
+
+        if (phase < band_low - 0.001 || phase > band_high + 0.001)
+            report_error($sformatf("%s: the reset level began %0.3f ns after a pclk rise, planned %0.3f to %0.3f",
+                                   name, phase, band_low, band_high));
+        if (pclk_inside != 0)
+            report_error($sformatf("%s: %0d pclk rises fell inside the reset level", name, pclk_inside));
+
+        // The counters clear at the third rise. STATUS bit 16 is 1 from then
+        // until 32 cycles after the level ends, and is read up to three pclk
+        // cycles late.
+        clear_ns     = rise_ns[3];
+        zero_ns      = clear_ns + 8.0 * PCLK_PERIOD + 4.0 * core_period;
+        settled_ns   = rise_ns[6] + 32.0 * core_period;
+        released_ns  = rise_ns[7] + 32.0 * core_period;
+        reads_before = 0;
+        reads_after  = 0;
+        seen         = 0;
+        for (int index = 0; index < train_length; index++) begin
+            automatic real         done_ns = train_done_ns[index];
+            automatic logic [31:0] data    = train_data[index];
+            automatic string       reading = $sformatf("%s: read at %0.1f ns from the clear", name,
+                                                       done_ns - clear_ns);
+
+            if (done_ns < clear_ns)
+                reads_before++;
+            if (done_ns > zero_ns)
+                reads_after++;
+            if (address == ADDR_STATUS) begin
+                if (data[16] === 1'b1 && done_ns > clear_ns)
+                    seen++;
+                if ({data[31:17], data[15:0]} !== 31'd0)
+                    report_error($sformatf("%s returned %h, expected 0 outside bit 16", reading, data));
+                if (done_ns >= clear_ns + 3.0 * PCLK_PERIOD && done_ns <= settled_ns && data[16] !== 1'b1)
+                    report_error($sformatf("%s returned %h, expected bit 16 set", reading, data));
+                if ((done_ns < clear_ns || done_ns >= released_ns + 3.0 * PCLK_PERIOD) && data[16] !== 1'b0)
+                    report_error($sformatf("%s returned %h, expected bit 16 clear", reading, data));
+            end else if (done_ns > zero_ns) begin
+                if (data !== 32'd0)
+                    report_error($sformatf("%s returned %h, expected 0", reading, data));
+            end else if (done_ns < clear_ns) begin
+                if (data !== held)
+                    report_error($sformatf("%s returned %h, expected %h", reading, data, held));
+            end else if (data !== held && data !== 32'd0) begin
+                report_error($sformatf("%s returned %h, expected %h or 0", reading, data, held));
+            end
+        end
+        if (reads_after < 10)
+            report_error($sformatf("%s: only %0d reads later than 44.4 ns after the clear", name, reads_after));
+        if (address == ADDR_STATUS && seen == 0)
+            report_error($sformatf("%s: no read after the reset showed bit 16 set", name));
+        $display("[%0.3f ns] %s: level %0.3f ns after a pclk rise, %0d reads, %0d before the clear, %0d past 44.4 ns%s",
+                 $realtime, name, phase, train_length, reads_before, reads_after,
+                 address == ADDR_STATUS ? $sformatf(", bit 16 set in %0d", seen) : "");
+    endtask
+
+    // Each round leaves nonzero counters from three candidates, one of them
+    // an error, and no candidate in flight. The rounds share the phase range
+    // out in bands.
+    task automatic run_short_reset();
+        int          first;
+        int          pass_index;
+        int          fail_index;
+        int          copies;
+        real         band;
+        real         phase;
+        real         phase_low;
+        real         phase_high;
+        logic [11:0] address;
+        logic [31:0] held;
+
+        start_up(8'hFF);
+        load_vectors("top_random.hex", record_limit(0));
+        first      = record_count;
+        pass_index = find_decoded(0, 1'b1);
+        fail_index = find_decoded(0, 1'b0);
+        copies     = 0;
+        if (pass_index >= 0 && fail_index >= 0) begin
+            copies += (copy_record(pass_index, 6'd0) >= 0);
+            copies += (copy_record(fail_index, 6'd1) >= 0);
+            copies += (early_last_record(pass_index, 4, 6'd2) >= 0);
+        end
+        if (copies != 3) begin
+            report_error("top_random.hex gave too few candidates for the short resets");
+            return;
+        end
+
+        band       = (PHASE_HIGH_NS - PHASE_LOW_NS) / SHORT_RESETS;
+        phase_low  = PCLK_PERIOD;
+        phase_high = 0.0;
+        for (int round = 0; round < SHORT_RESETS; round++) begin
+            start_stream(first, 3);
+            wait_stream(100000);
+            wait_drain(40000);
+            check_counters();
+            case (round % 4)
+                1: begin
+                    address = ADDR_STATUS;
+                    held    = 32'd0;
+                end
+                3: begin
+                    address = ADDR_OUTCOMES;
+                    held    = {16'(count_no_pass), 16'(count_pass)};
+                end
+                default: begin
+                    address = ADDR_CANDIDATES;
+                    held    = {16'(count_error_results), 16'(count_accepted)};
+                end
+            endcase
+            short_reset_reads(round, address, held, PHASE_LOW_NS + band * round + 0.001,
+                              PHASE_LOW_NS + band * (round + 1) - 0.001, phase);
+            if (phase < phase_low)
+                phase_low = phase;
+            if (phase > phase_high)
+                phase_high = phase;
+        end
+        $display("[%0.3f ns] %0d short resets, levels from %0.3f to %0.3f ns after a pclk rise",
+                 $realtime, SHORT_RESETS, phase_low, phase_high);
+        check_counters();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Second core reset during the settle count
+    // ------------------------------------------------------------------------
+
+    localparam int  DOUBLE_RESETS = 5;
+    localparam int  SETTLE_CYCLES = 32;
+    localparam int  FIRST_GAP     = 16;
+    localparam real EDGE_GUARD_NS = 0.1;
+
+    // Two resets of four cycles, the second falling gap cycles after the
+    // first synchronized release, so that it comes while the settle count
+    // runs. The first fall is placed so that the end of the second settle
+    // time lies in the given band after a pclk rise. A count that went on
+    // across the second reset would open gap + 9 cycles early, at least
+    // 27.8 ns, and the train has a read due to show bit 16 set within 25 ns
+    // of any opening.
+    task automatic double_reset_reads(input int round, input int gap, input real band_low, input real band_high,
+                                      output real phase);
+        real   rise_ns [2][7];
+        real   clear_ns;
+        real   set_ns;
+        real   settled_ns;
+        real   zero_ns;
+        real   offset;
+        real   last_set_ns;
+        real   first_zero_ns;
+        int    searched;
+        bit    found;
+        int    reads_before;
+        int    reads_set;
+        int    reads_zero;
+        string name;
+
+        name     = $sformatf("double reset %0d, gap %0d", round, gap);
+        phase    = 0.0;
+        searched = 0;
+        do begin
+            @(negedge core_clk);
+            searched++;
+            offset = level_phase(FALL_LEAD + gap + 10 + SETTLE_CYCLES);
+            found  = offset >= band_low && offset <= band_high;
+        end while (!found && searched < 20000);
+        if (!found) begin
+            report_error($sformatf("%s: no core_clk edge ends the settle time %0.3f to %0.3f ns after a pclk rise",
+                                   name, band_low, band_high));
+            return;
+        end
+
+        for (int index = 0; index < TRAIN_DEPTH; index++)
+            train_address[index] = ADDR_STATUS;
+        train_until_ns = 1.0e12;
+        fork
+            begin
+                @(negedge pclk);
+                apb_read_train(TRAIN_DEPTH);
+            end
+            begin
+                repeat (FALL_LEAD)
+                    @(negedge core_clk);
+                for (int pulse = 0; pulse < 2; pulse++) begin
+                    rst_n <= 1'b0;
+                    for (int rise = 1; rise <= 6; rise++) begin
+                        @(posedge core_clk);
+                        rise_ns[pulse][rise] = $realtime;
+                        if (rise == 4) begin
+                            @(negedge core_clk);
+                            rst_n <= 1'b1;
+                            clear_outstanding();
+                        end
+                    end
+                    if (pulse == 0) begin
+                        repeat (gap)
+                            @(posedge core_clk);
+                        @(negedge core_clk);
+                    end
+                end
+                train_until_ns = rise_ns[1][6] + SETTLE_CYCLES * core_period + 10.0 * PCLK_PERIOD;
+            end
+        join
+
+        // Both synchronized levels end at their sixth rise
+        settled_ns = rise_ns[1][6] + SETTLE_CYCLES * core_period;
+        offset     = settled_ns - pclk_rise_ns;
+        phase      = offset - PCLK_PERIOD * $floor(offset / PCLK_PERIOD);
+        if (phase < band_low - 0.001 || phase > band_high + 0.001)
+            report_error($sformatf("%s: the settle time ended %0.3f ns after a pclk rise, planned %0.3f to %0.3f",
+                                   name, phase, band_low, band_high));
+
+        // Bit 16 is due from three pclk cycles after the first clear to the
+        // end of the second settle time, and must be 0 once three pclk
+        // cycles and one more read have passed after it. A read earlier than
+        // that end cannot show the opening, because the crossing only delays.
+        clear_ns      = rise_ns[0][3];
+        set_ns        = clear_ns + 3.0 * PCLK_PERIOD;
+        zero_ns       = settled_ns + 5.0 * PCLK_PERIOD;
+        last_set_ns   = 0.0;
+        first_zero_ns = 0.0;
+        reads_before  = 0;
+        reads_set     = 0;
+        reads_zero    = 0;
+        for (int index = 0; index < train_length; index++) begin
+            automatic real         done_ns = train_done_ns[index];
+            automatic logic [31:0] data    = train_data[index];
+            automatic string       reading = $sformatf("%s: STATUS read at %0.1f ns from the end of the settle time",
+                                                       name, done_ns - settled_ns);
+
+            if ({data[31:17], data[15:0]} !== 31'd0)
+                report_error($sformatf("%s returned %h, expected 0 outside bit 16", reading, data));
+            if (done_ns < clear_ns) begin
+                reads_before++;
+                if (data[16] !== 1'b0)
+                    report_error($sformatf("%s returned %h before the first reset, expected bit 16 clear",
+                                           reading, data));
+            end
+            if (done_ns > set_ns && done_ns <= settled_ns) begin
+                reads_set++;
+                if (data[16] !== 1'b1)
+                    report_error($sformatf("%s returned %h, expected bit 16 set until the end of the settle time",
+                                           reading, data));
+            end
+            if (done_ns >= zero_ns) begin
+                reads_zero++;
+                if (data[16] !== 1'b0)
+                    report_error($sformatf("%s returned %h, expected bit 16 clear", reading, data));
+            end
+            if (done_ns > clear_ns && data[16] === 1'b1)
+                last_set_ns = done_ns;
+            if (done_ns > set_ns && data[16] === 1'b0 && first_zero_ns == 0.0)
+                first_zero_ns = done_ns;
+        end
+        if (reads_before < 1 || reads_set < 4 || reads_zero < 2)
+            report_error($sformatf("%s: %0d reads before the reset, %0d due set and %0d due clear, expected 1, 4 and 2",
+                                   name, reads_before, reads_set, reads_zero));
+        $display("[%0.3f ns] %s: settle end %0.3f ns after a pclk rise, %0d reads, %0d due set, %0d due clear, bit 16 last set %0.1f ns and first clear %0.1f ns from the end",
+                 $realtime, name, phase, train_length, reads_set, reads_zero, last_set_ns - settled_ns,
+                 first_zero_ns - settled_ns);
+    endtask
+
+    // The rounds share the pclk period out in bands and take the gaps out
+    // of order.
+    task automatic run_double_reset();
+        real band;
+        real phase;
+        real phase_low;
+        real phase_high;
+
+        band       = (PCLK_PERIOD - 2.0 * EDGE_GUARD_NS) / DOUBLE_RESETS;
+        phase_low  = PCLK_PERIOD;
+        phase_high = 0.0;
+        for (int round = 0; round < DOUBLE_RESETS; round++) begin
+            double_reset_reads(round, FIRST_GAP + (3 * round) % DOUBLE_RESETS,
+                               EDGE_GUARD_NS + band * round + 0.001, EDGE_GUARD_NS + band * (round + 1) - 0.001,
+                               phase);
+            if (phase < phase_low)
+                phase_low = phase;
+            if (phase > phase_high)
+                phase_high = phase;
+            repeat (50)
+                @(posedge core_clk);
+        end
+        $display("[%0.3f ns] %0d double resets, settle ends from %0.3f to %0.3f ns after a pclk rise",
+                 $realtime, DOUBLE_RESETS, phase_low, phase_high);
+        check_counters();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // First beat counted while the block waits for an engine
+    // ------------------------------------------------------------------------
+
+    // With ENGINE_MASK = 0 a complete K = 40 candidate waits in the top. An
+    // early-last K = 42 candidate and the first two beats of a K = 24
+    // candidate follow back to back, after which llr_ready stays low. The
+    // K = 24 first beat was taken at the port, so CANDIDATES counts it then.
+    task automatic run_first_beat();
+        int          first;
+        int          imported;
+        int          error_index;
+        int          third_index;
+        int          ready_high;
+        int          polls;
+        int          candidates_before;
+        int          results_before;
+        logic [31:0] data;
+
+        candidates_before = candidate_count;
+        results_before    = results_received;
+        start_up(8'h00);
+        apb_check(ADDR_CTRL, 32'h0000_0001, 32'hFFFF_FFFF);
+        load_vectors("top_random.hex", record_limit(0));
+        first       = record_count;
+        error_index = find_record(42, 2);
+        third_index = find_record(24, 2);
+        import_record("top_lists.hex", 40, 0, 6'd0, imported);
+        if (imported < 0 || error_index < 0 || third_index < 0) begin
+            report_error("the vector files hold no K = 40 ECODE 0, K = 42 ECODE 2 or K = 24 ECODE 2 record");
+            return;
+        end
+        if (early_last_record(error_index, 3, 6'd1) < 0 || copy_record(third_index, 6'd2) < 0)
+            return;
+        if (record_beats[first] != 9)
+            report_error($sformatf("the K = 40 record has %0d beats, expected 9", record_beats[first]));
+
+        beats_taken = 0;
+        start_stream(first, 3);
+        ready_high = 0;
+        repeat (5000) begin
+            @(negedge core_clk);
+            if (beats_taken >= 14 && llr_ready !== 1'b0)
+                ready_high++;
+        end
+        if (beats_taken != 14)
+            report_error($sformatf("%0d beats taken while a candidate waits for an engine, expected 14", beats_taken));
+        else if (beat_last_ns - beat_first_ns > 13.5 * core_period)
+            report_error($sformatf("the fourteen beats took %0.1f cycles, expected 13",
+                                   (beat_last_ns - beat_first_ns) / core_period));
+        if (ready_high != 0)
+            report_error($sformatf("llr_ready high in %0d cycles after the fourteenth beat", ready_high));
+        if (llr_valid !== 1'b1 || stream_record != first + 2 || stream_beat != 2)
+            report_error($sformatf("the source offers record %0d beat %0d, expected beat 2 of record %0d",
+                                   stream_record, stream_beat, first + 2));
+        if (count_accepted != 3 || count_error_results != 1)
+            report_error($sformatf("%0d first beats and %0d error results, expected 3 and 1",
+                                   count_accepted, count_error_results));
+
+        apb_read(ADDR_CANDIDATES, data);
+        if (data !== 32'h0001_0003)
+            report_error($sformatf("CANDIDATES reads %h while a candidate waits for an engine, expected 00010003",
+                                   data));
+        else
+            $display("[%0.3f ns] CANDIDATES reads %h while a candidate waits for an engine", $realtime, data);
+
+        // The waiting candidate goes to engine 0 once the mask allows it
+        apb_write(ADDR_CTRL, CTRL_RUN, 4'b1111);
+        polls = 0;
+        do begin
+            apb_read(ADDR_STATUS, data);
+            polls++;
+        end while (data[7:0] == 8'd0 && polls < 64);
+        if (data[7:0] == 8'd0)
+            report_error("STATUS never showed an engine holding the waiting candidate");
+        apb_read(ADDR_CANDIDATES, data);
+        if (data !== 32'h0001_0003)
+            report_error($sformatf("CANDIDATES reads %h once the waiting candidate is in an engine, expected 00010003",
+                                   data));
+        else
+            $display("[%0.3f ns] CANDIDATES reads %h once the waiting candidate reached an engine", $realtime, data);
+
+        wait_stream(20000);
+        wait_drain(40000);
+        final_quiet(300);
+        if (candidate_count - candidates_before != 3 || results_received - results_before != 3)
+            report_error($sformatf("%0d candidates accepted and %0d results, expected 3 of each",
+                                   candidate_count - candidates_before, results_received - results_before));
+        check_counters();
+    endtask
+
     // ========================================================================
     // Main
     // ========================================================================
@@ -2470,10 +3252,10 @@ module barisal_lvd_tb;
         // Watchdogs at about four times the run at P = 8
         case (test_name)
             "smoke":        watchdog_ns = 50000.0;
-            "errors":       watchdog_ns = 50000.0;
+            "errors":       watchdog_ns = 100000.0;
             "k24":          watchdog_ns = 50000.0;
-            "apb":          watchdog_ns = 120000.0;
-            "resets":       watchdog_ns = 150000.0;
+            "apb":          watchdog_ns = 180000.0;
+            "resets":       watchdog_ns = 350000.0;
             "backpressure": watchdog_ns = 150000.0;
             "lists":        watchdog_ns = 100000.0;
             "ambig":        watchdog_ns = 100000.0;
@@ -2490,10 +3272,24 @@ module barisal_lvd_tb;
             "workload":     run_workload();
             "burst":        run_burst();
             "random":       run_random();
-            "errors":       run_errors();
+            "errors":       begin
+                run_errors();
+                next_part();
+                run_first_beat();
+            end
             "k24":          run_k24();
-            "resets":       run_resets();
-            "apb":          run_apb();
+            "resets":       begin
+                run_resets();
+                next_part();
+                run_short_reset();
+                next_part();
+                run_double_reset();
+            end
+            "apb":          begin
+                run_apb();
+                next_part();
+                run_apb_release();
+            end
             "bist":         run_bist();
             "bist_faults":  run_bist_faults();
             "backpressure": run_backpressure();
