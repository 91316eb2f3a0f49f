// ============================================================================
// lvd_engine_tb.sv: self-checking testbench of the decoder engine
// ============================================================================

module lvd_engine_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Limits
    // ========================================================================

    localparam int VECTOR_DEPTH     = 65536;
    localparam int MAX_CANDIDATES   = 4096;
    localparam int MAX_FAILURES     = 10;
    localparam int RESET_CYCLES     = 6;
    localparam int SHORTEST_RESET   = 2;
    localparam int BUSY_DELAY       = 4;
    localparam int READY_WAIT_LIMIT = 8;
    localparam int STALL_LIMIT      = 12000;
    localparam int WAIT_LIMIT       = 20000;
    localparam int BIST_LIMIT       = 20000;
    localparam int ABORT_LIMIT      = 50;

    // A complete March C- run makes ten accesses to each of the 256 words of
    // the single-port soft buffer, so no full run can end sooner than this.
    localparam int BIST_MIN_CYCLES  = 2560;

    // Flags of the faults run, which bridges two bits of the soft buffer and
    // couples a cell of word 1 to the top word in the survivor macros and
    // the metric banks. The bridge shows only under the checkerboard,
    // because the solid background writes every bit of a word alike. A
    // coupled victim is set by the last write to word 1, after the march has
    // passed the top word, so only a final read element that reaches the top
    // word catches it.
    localparam logic [11:0] FAULT_FLAGS_SOLID   = 12'hffe;
    localparam logic [11:0] FAULT_FLAGS_CHECKER = 12'hfff;

    localparam int BIST_IDLE        = 0;
    localparam int BIST_RUNNING     = 1;
    localparam int BIST_ENDING      = 2;

    // ========================================================================
    // Clock and device under test
    // ========================================================================

    logic        core_clk = 1'b0;
    logic        rst_n;
    logic        ld_valid;
    logic        ld_ready;
    logic        ld_last;
    logic [31:0] ld_data;
    logic        res_valid;
    logic        res_ready;
    logic [95:0] res_data;
    logic        bist_start;
    logic        bist_mode;
    logic        bist_abort;
    logic        bist_busy;
    logic        bist_done;
    logic [11:0] bist_fail;
    logic [3:0]  res_list_acs;
    logic        scan_en;
    logic [3:0]  scan_in;
    logic [3:0]  scan_out;

    lvd_engine dut (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .ld_valid     (ld_valid),
        .ld_ready     (ld_ready),
        .ld_last      (ld_last),
        .ld_data      (ld_data),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_data     (res_data),
        .bist_start   (bist_start),
        .bist_mode    (bist_mode),
        .bist_abort   (bist_abort),
        .bist_busy    (bist_busy),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail),
        .res_list_acs (res_list_acs),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    real period_ns;
    real high_ns;

    initial begin
        period_ns = 1.111;
        void'($value$plusargs("period_ns=%f", period_ns));
        high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        forever begin
            #(period_ns - high_ns) core_clk = 1'b1;
            #(high_ns) core_clk = 1'b0;
        end
    end

    // ========================================================================
    // Bench state
    // ========================================================================

    logic [127:0] vectors [0:VECTOR_DEPTH-1];
    int           candidate_first [0:MAX_CANDIDATES-1];
    int           candidate_words [0:MAX_CANDIDATES-1];
    int           candidate_count;
    int           next_candidate;

    string        test_name;
    int unsigned  seed;
    int unsigned  random_state;
    int           cycle;
    int           failures;
    bit           finished;

    // reset
    int           reset_left;
    logic         rst_n_before;
    bit           armed;

    // load stream
    int           feed_list [$];
    int           gap_percent;
    int           offer_candidate;
    int           offer_word;
    bit           ld_fire;
    int           holding;
    bit           load_active;
    int           load_start;
    bit           load_gapless;
    int           loads_done;
    int           ready_wait;

    // result stream
    int           expect_queue [$];
    int           loaded_cycle [$];
    int           ready_percent;
    bit           res_fire;
    bit           last_res_valid;
    logic [95:0]  last_res_data;
    int           results_done;
    int           result_cycle [0:MAX_CANDIDATES-1];
    int           result_k [0:MAX_CANDIDATES-1];
    bit           require_pass;
    int           stall_cycles;

    // list size
    logic [3:0]   list_acs;
    bit           list_acs_known;

    // BIST
    bit           bist_request;
    bit           bist_request_mode;
    bit           bist_abort_level;
    int           bist_phase;
    int           bist_start_cycle;
    int           bist_floor;
    int           bist_end_cycle;
    int           bist_length;
    bit           bist_busy_seen;
    int           bist_fall_wait;
    bit           bist_aborted;
    int           bist_done_count;
    bit           bist_flags_armed;
    int           bist_flags_from;
    logic         last_bist_done;
    int           bist_runs;
    logic [11:0]  flags_solid;
    logic [11:0]  flags_checker;
    logic [11:0]  fail_expected;
    logic [11:0]  fail_held;
    bit           fail_cleared;

    // ========================================================================
    // Utilities
    // ========================================================================

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic bit chance(input int percent);
        return (next_random() % 100) < percent;
    endfunction

    function automatic logic [95:0] expected_result(input int candidate);
        return vectors[candidate_first[candidate] + candidate_words[candidate]][95:0];
    endfunction

    function automatic int candidate_k(input int candidate);
        return int'(vectors[candidate_first[candidate]][22:16]);
    endfunction

    function automatic int current_candidate();
        if (expect_queue.size() > 0)
            return expect_queue[0];
        return offer_candidate;
    endfunction

    function automatic bit outstanding();
        return feed_list.size() > 0 || offer_candidate >= 0 ||
               expect_queue.size() > 0 || holding > 0 || load_active;
    endfunction

    function automatic string field_names(input logic [95:0] got, input logic [95:0] expected);
        string names;
        names = "";
        if (got[63:0] !== expected[63:0])
            names = {names, " INFO"};
        if (got[69:64] !== expected[69:64])
            names = {names, " TAG"};
        if (got[70] !== expected[70])
            names = {names, " PASS"};
        if (got[72:71] !== expected[72:71])
            names = {names, " RANK"};
        if (got[82:73] !== expected[82:73])
            names = {names, " DIST"};
        if (got[85:83] !== expected[85:83])
            names = {names, " ENGINE"};
        if (got[87:86] !== expected[87:86])
            names = {names, " ERROR"};
        if (got[94:88] !== expected[94:88])
            names = {names, " K"};
        if (got[95] !== expected[95])
            names = {names, " bit95"};
        return names;
    endfunction

    task automatic finish_run();
        if (finished)
            return;
        finished = 1'b1;
        $display("test %s: %0d candidates loaded, %0d results, %0d BIST runs, %0d cycles",
                 test_name, loads_done, results_done, bist_runs, cycle);
        if (failures > MAX_FAILURES)
            $display("%0d more failures not shown", failures - MAX_FAILURES);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    task automatic fail(input int candidate, input string message);
        if (finished)
            return;
        failures++;
        if (failures <= MAX_FAILURES)
            $display("FAIL cycle %0d candidate %0d: %s", cycle, candidate, message);
        if (failures >= MAX_FAILURES)
            finish_run();
    endtask

    // ========================================================================
    // Vector files
    // ========================================================================

    task automatic load_vectors(input string file);
        int pointer;
        int words;
        logic [31:0]  descriptor;
        logic [127:0] expected;

        for (int index = 0; index < VECTOR_DEPTH; index++)
            vectors[index] = '1;
        $readmemh(file, vectors);

        candidate_count = 0;
        if (vectors[0][127:16] !== '0) begin
            fail(-1, {"cannot read vector file ", file});
            finish_run();
            return;
        end
        candidate_count = int'(vectors[0][15:0]);
        if (candidate_count == 0 || candidate_count > MAX_CANDIDATES) begin
            fail(-1, $sformatf("%s holds %0d candidates", file, candidate_count));
            finish_run();
            return;
        end

        pointer = 1;
        for (int candidate = 0; candidate < candidate_count; candidate++) begin
            if (pointer + 83 > VECTOR_DEPTH) begin
                fail(candidate, {file, " ends early"});
                finish_run();
                return;
            end
            words      = int'(vectors[pointer][7:0]);
            descriptor = vectors[pointer + 1][31:0];
            expected   = vectors[pointer + words + 1];
            if (vectors[pointer][127:8] !== '0 || words < 25 || words > 81 ||
                int'(descriptor[22:16]) + 1 != words || expected[127:96] !== '0 ||
                expected[69:64] !== descriptor[31:26] || expected[94:88] !== descriptor[22:16]) begin
                fail(candidate, $sformatf("malformed record at word %0d of %s", pointer, file));
                finish_run();
                return;
            end
            candidate_first[candidate] = pointer + 1;
            candidate_words[candidate] = words;
            pointer = pointer + words + 2;
        end
        next_candidate = 0;
    endtask

    function automatic int take_candidate();
        int candidate;
        candidate = next_candidate;
        next_candidate = (next_candidate + 1) % candidate_count;
        return candidate;
    endfunction

    task automatic queue_candidates(input int count);
        repeat (count)
            feed_list.push_back(take_candidate());
    endtask

    // ========================================================================
    // Output checks, once a cycle after the outputs settle
    // ========================================================================

    task automatic observe();
        bit settled;
        int candidate;

        if (!armed) begin
            if (rst_n_before !== 1'b0)
                return;
            armed = 1'b1;
        end
        candidate = current_candidate();
        settled = (rst_n === 1'b1) && (rst_n_before === 1'b1);

        // Control outputs
        if ($isunknown({ld_ready, res_valid, bist_busy, bist_done}))
            fail(candidate, $sformatf("unknown output: ld_ready %b res_valid %b bist_busy %b bist_done %b",
                                      ld_ready, res_valid, bist_busy, bist_done));
        if (!list_acs_known) begin
            list_acs = res_list_acs;
            list_acs_known = 1'b1;
            if (res_list_acs !== 4'd4 && res_list_acs !== 4'd8)
                fail(-1, $sformatf("res_list_acs %0d, expected 4 or 8", res_list_acs));
        end else if (res_list_acs !== list_acs) begin
            fail(-1, $sformatf("res_list_acs changed from %0d to %0d", list_acs, res_list_acs));
        end

        // Outputs while reset acts
        if (rst_n_before === 1'b0) begin
            if (ld_ready !== 1'b0)
                fail(candidate, "ld_ready high in reset or in the first cycle after it");
            if (res_valid !== 1'b0)
                fail(candidate, "res_valid high in reset");
            if (bist_busy !== 1'b0)
                fail(candidate, "bist_busy high in reset");
        end

        // Result stream
        if (settled) begin
            if (last_res_valid && !res_fire) begin
                if (res_valid !== 1'b1)
                    fail(candidate, "res_valid fell before res_ready");
                else if (res_data !== last_res_data)
                    fail(candidate, $sformatf("res_data changed before res_ready: %024h then %024h",
                                              last_res_data, res_data));
            end
            if (res_valid === 1'b1 && expect_queue.size() == 0)
                fail(-1, "res_valid with no loaded candidate outstanding");
        end

        // Load stream
        if (ld_ready === 1'b1 && bist_busy === 1'b1)
            fail(candidate, "ld_ready high while bist_busy");
        if (settled) begin
            if (ld_ready === 1'b1 && holding >= 2 && !load_active)
                fail(candidate, "ld_ready high with both soft-buffer halves taken");
            if (ld_ready !== 1'b1 && (holding < 2 || load_active) &&
                bist_phase == BIST_IDLE && !bist_request)
                ready_wait++;
            else
                ready_wait = 0;
            if (ready_wait == READY_WAIT_LIMIT)
                fail(candidate, $sformatf("ld_ready low for %0d cycles with a soft-buffer half free",
                                          READY_WAIT_LIMIT));
        end else begin
            ready_wait = 0;
        end

        check_bist(settled);
    endtask

    task automatic end_bist_run();
        bist_end_cycle = cycle;
        bist_length = cycle - bist_floor;
        bist_phase = BIST_ENDING;
        fail_held = bist_fail;
        if (!bist_aborted && bist_length < BIST_MIN_CYCLES)
            fail(current_candidate(),
                 $sformatf("BIST ended %0d cycles after its start or the last result, a full run needs %0d",
                           bist_length, BIST_MIN_CYCLES));
    endtask

    task automatic check_bist(input bit settled);
        if (!settled) begin
            last_bist_done = 1'b0;
            return;
        end

        // A start clears the fail flags, a run raises only the expected ones,
        // and they hold from the end of the run to the next start
        if (bist_flags_armed && cycle >= bist_flags_from) begin
            if (bist_phase != BIST_RUNNING) begin
                if (bist_fail !== fail_held)
                    fail(-1, $sformatf("bist_fail %03h changed from %03h after the run ended",
                                       bist_fail, fail_held));
            end else if (!fail_cleared) begin
                if (bist_fail === 12'h000)
                    fail_cleared = 1'b1;
                else if ((bist_fail & ~(fail_held | fail_expected)) !== 12'h000)
                    fail(-1, $sformatf("bist_fail %03h, expected flags %03h", bist_fail, fail_expected));
            end else if ((bist_fail & ~fail_expected) !== 12'h000) begin
                fail(-1, $sformatf("bist_fail %03h, expected flags %03h", bist_fail, fail_expected));
            end
        end
        if (bist_done === 1'b1 && last_bist_done === 1'b1)
            fail(-1, "bist_done high for two cycles");
        last_bist_done = bist_done;

        case (bist_phase)
            BIST_IDLE: begin
                if (bist_busy === 1'b1)
                    fail(-1, "bist_busy high with no BIST requested");
                if (bist_done === 1'b1)
                    fail(-1, "bist_done with no BIST requested");
            end
            BIST_RUNNING: begin
                if (bist_busy === 1'b1) begin
                    bist_busy_seen = 1'b1;
                    bist_fall_wait = 0;
                end
                if (bist_done === 1'b1) begin
                    if (!bist_busy_seen)
                        fail(-1, "bist_done before bist_busy rose");
                    if (!bist_aborted && !fail_cleared)
                        fail(-1, "bist_fail of the previous run not cleared by the start");
                    if (!bist_aborted && bist_fail !== fail_expected)
                        fail(-1, $sformatf("bist_fail %03h at the end of the run, expected %03h",
                                           bist_fail, fail_expected));
                    bist_done_count++;
                    end_bist_run();
                end else if (bist_busy !== 1'b1) begin
                    if (!bist_busy_seen && cycle - bist_start_cycle >= BUSY_DELAY) begin
                        fail(-1, "bist_busy not raised after bist_start");
                        end_bist_run();
                    end else if (bist_busy_seen) begin
                        bist_fall_wait++;
                        // A pending request that is aborted may end without bist_done.
                        if (bist_abort_level)
                            end_bist_run();
                        else if (bist_fall_wait > 2) begin
                            fail(-1, "bist_busy fell without bist_done");
                            end_bist_run();
                        end
                    end
                end
                if (cycle - bist_floor > BIST_LIMIT) begin
                    fail(current_candidate(), $sformatf("BIST did not end within %0d cycles", BIST_LIMIT));
                    finish_run();
                end
            end
            BIST_ENDING: begin
                if (bist_done === 1'b1) begin
                    if (bist_done_count > 0)
                        fail(-1, "bist_done pulsed twice in one run");
                    bist_done_count++;
                end
                if (cycle - bist_end_cycle >= 3) begin
                    if (bist_busy === 1'b1)
                        fail(-1, "bist_busy high three cycles after the run ended");
                    bist_phase = BIST_IDLE;
                end
            end
            default: ;
        endcase
    endtask

    // ========================================================================
    // Input drive and transfers
    // ========================================================================

    task automatic clear_on_reset();
        expect_queue.delete();
        loaded_cycle.delete();
        feed_list.delete();
        offer_candidate = -1;
        holding = 0;
        load_active = 1'b0;
        ready_wait = 0;
        bist_request = 1'b0;
        bist_phase = BIST_IDLE;
        fail_held = 12'h000;
    endtask

    task automatic accept_load_word();
        int words;
        int limit;

        words = candidate_words[offer_candidate];
        if (offer_word == 0) begin
            if (holding >= 2)
                fail(offer_candidate, "descriptor accepted with both soft-buffer halves taken");
            if (bist_phase == BIST_RUNNING && cycle - bist_start_cycle >= BUSY_DELAY)
                fail(offer_candidate, "candidate accepted while BIST pending or running");
            holding++;
            load_active = 1'b1;
            load_start = cycle;
            load_gapless = 1'b1;
        end

        if (offer_word == words - 1) begin
            // A load into a decoding engine shares the soft-buffer port and
            // may take up to 1.6 times its word count.
            limit = (16 * words + 9) / 10 + 4;
            if (load_gapless && cycle - load_start + 1 > limit)
                fail(offer_candidate, $sformatf("load of %0d words took %0d cycles, limit %0d",
                                                words, cycle - load_start + 1, limit));
            expect_queue.push_back(offer_candidate);
            loaded_cycle.push_back(cycle);
            load_active = 1'b0;
            offer_candidate = -1;
            loads_done++;
        end else begin
            offer_word++;
        end
    endtask

    task automatic accept_result();
        int          candidate;
        int          latency;
        int          least;
        logic [95:0] expected;

        if (expect_queue.size() == 0)
            return;
        candidate = expect_queue.pop_front();
        latency = cycle - loaded_cycle.pop_front();
        expected = expected_result(candidate);

        // Turn 2 and the list pass follow the last load word in any schedule.
        least = 2 * candidate_k(candidate) * 64 / int'(list_acs);
        if (latency < least)
            fail(candidate, $sformatf("result %0d cycles after the load, at least %0d needed", latency, least));
        if (res_data !== expected)
            fail(candidate, $sformatf("result %024h, expected %024h, differs in%s",
                                      res_data, expected, field_names(res_data, expected)));
        if (require_pass && (res_data[70] !== 1'b1 || expected[70] !== 1'b1))
            fail(candidate, "strong candidate without CRC pass");
        if (holding > 0)
            holding--;
        result_cycle[results_done % MAX_CANDIDATES] = cycle;
        result_k[results_done % MAX_CANDIDATES] = candidate_k(candidate);
        results_done++;
        if (bist_phase == BIST_RUNNING)
            bist_floor = cycle;
    endtask

    task automatic drive();
        logic rst_n_now;
        bit   hold;

        // Reset
        rst_n_now = rst_n;
        rst_n = (reset_left == 0);
        if (reset_left > 0)
            reset_left--;
        if (rst_n_now === 1'b1 && rst_n === 1'b0)
            clear_on_reset();
        rst_n_before = rst_n_now;

        // Load stream
        if (rst_n === 1'b0) begin
            ld_valid = next_random() % 2 == 1;
            ld_fire = 1'b0;
        end else begin
            hold = (rst_n_now === 1'b1) && ld_valid && !ld_fire;
            if (!hold) begin
                if (offer_candidate < 0 && feed_list.size() > 0) begin
                    offer_candidate = feed_list.pop_front();
                    offer_word = 0;
                end
                ld_valid = offer_candidate >= 0 && (rst_n_now === 1'b0 || !chance(gap_percent));
            end
        end
        if (rst_n === 1'b1 && ld_valid) begin
            ld_data = vectors[candidate_first[offer_candidate] + offer_word][31:0];
            ld_last = offer_word == candidate_words[offer_candidate] - 1;
        end else begin
            ld_data = next_random();
            ld_last = next_random() % 2 == 1;
        end
        if (load_active && !ld_valid)
            load_gapless = 1'b0;
        if (rst_n === 1'b1) begin
            ld_fire = ld_valid && ld_ready === 1'b1;
            if (ld_fire)
                accept_load_word();
        end

        // Result stream
        res_ready = chance(ready_percent);
        last_res_valid = res_valid === 1'b1;
        last_res_data = res_data;
        res_fire = rst_n === 1'b1 && rst_n_now === 1'b1 && res_valid === 1'b1 && res_ready;
        if (res_fire)
            accept_result();

        // BIST
        bist_start = 1'b0;
        if (bist_request && rst_n === 1'b1) begin
            bist_start = 1'b1;
            bist_mode = bist_request_mode;
            bist_request = 1'b0;
            bist_phase = BIST_RUNNING;
            bist_start_cycle = cycle;
            bist_floor = cycle;
            bist_busy_seen = 1'b0;
            bist_fall_wait = 0;
            bist_aborted = 1'b0;
            bist_done_count = 0;
            bist_runs++;
            fail_expected = bist_request_mode ? flags_checker : flags_solid;
            fail_cleared = 1'b0;
            if (!bist_flags_armed) begin
                bist_flags_armed = 1'b1;
                bist_flags_from = cycle + BUSY_DELAY;
            end
        end else if (bist_phase == BIST_IDLE) begin
            bist_mode = next_random() % 2 == 1;
        end
        bist_abort = bist_abort_level;
        if (bist_abort_level && bist_phase == BIST_RUNNING)
            bist_aborted = 1'b1;

        // Progress watchdog
        if (ld_fire || res_fire || !outstanding() || rst_n !== 1'b1 ||
            bist_phase != BIST_IDLE || (!res_ready && res_valid === 1'b1))
            stall_cycles = 0;
        else
            stall_cycles++;
        if (stall_cycles > STALL_LIMIT) begin
            fail(current_candidate(), $sformatf("no transfer for %0d cycles", STALL_LIMIT));
            finish_run();
        end
    endtask

    event cycle_done;

    // Skip the X-to-0 edge that a four-state simulator sees at time zero.
    always @(negedge core_clk) begin
        if ($time > 0) begin
            cycle++;
            observe();
            drive();
            ->cycle_done;
        end
    end

    task automatic tick();
        @(cycle_done);
    endtask

    // ========================================================================
    // Scenario steps
    // ========================================================================

    task automatic run_cycles(input int count);
        repeat (count)
            tick();
    endtask

    task automatic wait_drained();
        while (outstanding())
            tick();
    endtask

    task automatic wait_loaded(input int count);
        int limit;
        limit = cycle + WAIT_LIMIT;
        while (expect_queue.size() < count && cycle < limit)
            tick();
        if (expect_queue.size() < count)
            fail(current_candidate(), $sformatf("%0d candidates not loaded within %0d cycles", count, WAIT_LIMIT));
    endtask

    // Set the cycle count before the first tick, which asserts the reset and
    // clears the bench, then queue the candidates offered at release.
    task automatic apply_reset(input int cycles, input int after_count, input int ready_after);
        reset_left = cycles;
        tick();
        queue_candidates(after_count);
        ready_percent = ready_after;
        gap_percent = 0;
        run_cycles(cycles);
    endtask

    task automatic start_bist(input bit mode);
        bist_request = 1'b1;
        bist_request_mode = mode;
        tick();
    endtask

    task automatic wait_bist_end();
        while (bist_phase == BIST_RUNNING || bist_request)
            tick();
    endtask

    task automatic abort_bist();
        int limit;
        bist_abort_level = 1'b1;
        limit = cycle + ABORT_LIMIT;
        while (bist_phase == BIST_RUNNING && cycle < limit)
            tick();
        if (bist_phase == BIST_RUNNING)
            fail(current_candidate(), $sformatf("bist_abort did not end BIST within %0d cycles", ABORT_LIMIT));
        run_cycles(5);
        bist_abort_level = 1'b0;
        run_cycles(5);
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    task automatic test_stream(input string file);
        load_vectors(file);
        queue_candidates(candidate_count);
        wait_drained();
    endtask

    task automatic test_workload();
        int first;
        int intervals;
        int span;
        int mean;
        int bound;

        load_vectors("tests/cases/eng_workload.hex");
        queue_candidates(candidate_count);
        wait_drained();

        // Steady part, after the first results fill the pipeline
        first = results_done > 24 ? 8 : 2;
        intervals = 0;
        span = 0;
        for (int index = first + 1; index < results_done; index++) begin
            if (result_k[index] == 80 && result_k[index - 1] == 80) begin
                intervals++;
                span = span + result_cycle[index] - result_cycle[index - 1];
            end
        end
        if (intervals == 0) begin
            fail(-1, "no consecutive K = 80 results in the workload");
            return;
        end
        mean = (span + intervals - 1) / intervals;
        bound = 3 * 80 * 64 / int'(list_acs) + 300;
        $display("FIGURE k80_cycles %0d", mean);
        $display("FIGURE list_acs %0d", list_acs);
        $display("FIGURE steady_from_ns %0d", int'(result_cycle[first] * period_ns));
        $display("FIGURE steady_to_ns %0d", int'(result_cycle[results_done - 1] * period_ns));
        $display("K = 80 interval %0d cycles over %0d results, bound %0d", mean, intervals, bound);
        if (mean > bound)
            fail(-1, $sformatf("K = 80 interval %0d cycles exceeds %0d", mean, bound));
    endtask

    task automatic test_random();
        load_vectors("tests/cases/eng_random.hex");
        queue_candidates(candidate_count);
        while (outstanding()) begin
            case (next_random() % 4)
                0: gap_percent = 0;
                1: gap_percent = 10;
                2: gap_percent = 40;
                default: gap_percent = 80;
            endcase
            case (next_random() % 5)
                0: ready_percent = 100;
                1: ready_percent = 75;
                2: ready_percent = 40;
                3: ready_percent = 10;
                default: ready_percent = 2;
            endcase
            for (int step = 0; step < 400 && outstanding(); step++)
                tick();
        end
    endtask

    task automatic test_backpressure();
        int lengths [6];
        int percents [6];
        int phase;

        // Long stalls, then toggling, then short bursts of acceptance
        lengths  = '{3000, 800, 1500, 1000, 300, 600};
        percents = '{0,    50,  0,    10,   100, 90};
        load_vectors("tests/cases/eng_random.hex");
        queue_candidates(candidate_count < 24 ? candidate_count : 24);
        phase = 0;
        while (outstanding()) begin
            ready_percent = percents[phase];
            for (int step = 0; step < lengths[phase] && outstanding(); step++)
                tick();
            phase = (phase + 1) % 6;
        end
    endtask

    task automatic test_reset();
        int limit;

        load_vectors("tests/cases/eng_random.hex");
        queue_candidates(2);
        wait_drained();

        // Reset during a load into a decoding engine
        queue_candidates(2);
        limit = cycle + WAIT_LIMIT;
        while (!(load_active && expect_queue.size() == 1 && offer_word >= 10) && cycle < limit)
            tick();
        if (!load_active)
            fail(current_candidate(), "second load never started");
        apply_reset(RESET_CYCLES + int'(next_random() % 4), 2, 100);
        wait_drained();

        // Reset during decoding
        queue_candidates(2);
        wait_loaded(2);
        run_cycles(600 + int'(next_random() % 400));
        apply_reset(RESET_CYCLES, 1, 100);
        wait_drained();

        // Reset while a result waits on res_ready
        ready_percent = 0;
        queue_candidates(2);
        wait_loaded(2);
        limit = cycle + WAIT_LIMIT;
        while (res_valid !== 1'b1 && cycle < limit)
            tick();
        run_cycles(25);
        if (res_valid !== 1'b1)
            fail(current_candidate(), "no result waiting when the reset starts");
        apply_reset(RESET_CYCLES, 1, 100);
        wait_drained();

        // Two resets close together, four cycles first
        queue_candidates(1);
        wait_loaded(1);
        apply_reset(4, 0, 100);
        run_cycles(3);
        apply_reset(RESET_CYCLES, 2, 100);
        wait_drained();

        // Shortest reset, idle engine, candidates offered at release
        run_cycles(10);
        apply_reset(SHORTEST_RESET, 2, 100);
        wait_drained();

        // Shortest reset while a result waits on res_ready
        ready_percent = 0;
        queue_candidates(1);
        wait_loaded(1);
        limit = cycle + WAIT_LIMIT;
        while (res_valid !== 1'b1 && cycle < limit)
            tick();
        if (res_valid !== 1'b1)
            fail(current_candidate(), "no result waiting when the shortest reset starts");
        apply_reset(SHORTEST_RESET, 1, 100);
        wait_drained();

        // Shortest reset while a BIST waits behind a decoding candidate
        queue_candidates(1);
        wait_loaded(1);
        start_bist(1'b0);
        run_cycles(50);
        apply_reset(SHORTEST_RESET, 0, 100);
        run_cycles(200);

        // Shortest reset during a BIST run, then a full run
        start_bist(1'b1);
        run_cycles(1200);
        apply_reset(SHORTEST_RESET, 1, 100);
        wait_drained();
        start_bist(1'b0);
        wait_bist_end();
        $display("BIST after the shortest reset: %0d cycles", bist_length);

        // Traffic after the last reset
        queue_candidates(3);
        wait_drained();
    endtask

    task automatic test_bist();
        load_vectors("tests/cases/eng_smoke.hex");
        run_cycles(20);

        // Both backgrounds on an idle engine
        start_bist(1'b0);
        wait_bist_end();
        $display("BIST solid background: %0d cycles", bist_length);
        run_cycles(40);
        start_bist(1'b1);
        wait_bist_end();
        $display("BIST checkerboard background: %0d cycles", bist_length);
        run_cycles(40);

        // Decoding after BIST
        queue_candidates(2);
        wait_drained();

        // Request while two candidates are held and a third is offered
        ready_percent = 0;
        queue_candidates(3);
        wait_loaded(2);
        start_bist(1'b1);
        run_cycles(300);
        ready_percent = 100;
        wait_bist_end();
        $display("BIST after draining: %0d cycles after the last result", bist_length);
        wait_drained();

        // Abort while running
        run_cycles(20);
        start_bist(1'b0);
        run_cycles(1000);
        abort_bist();
        run_cycles(40);

        // Abort while pending behind a decoding candidate
        queue_candidates(1);
        wait_loaded(1);
        start_bist(1'b1);
        run_cycles(100);
        abort_bist();
        wait_drained();
        run_cycles(40);

        // Reset while pending behind a decoding candidate
        queue_candidates(1);
        wait_loaded(1);
        start_bist(1'b0);
        run_cycles(50);
        apply_reset(RESET_CYCLES, 1, 100);
        wait_drained();
        run_cycles(40);

        // Reset during a run, then a candidate offered at release
        start_bist(1'b1);
        run_cycles(1200);
        apply_reset(RESET_CYCLES, 1, 100);
        wait_drained();

        // Full run after the reset, then decoding
        start_bist(1'b0);
        wait_bist_end();
        $display("BIST after reset: %0d cycles", bist_length);
        queue_candidates(3);
        wait_drained();
    endtask

    task automatic check_fault(input string plusarg);
        if (!$test$plusargs(plusarg))
            fail(-1, {"the faults run lacks +", plusarg});
    endtask

    task automatic test_faults();
        check_fault("fault_fakeram7_256x32_bridge");
        check_fault("fault_fakeram_256x128_couple");
        check_fault("fault_fakeregfile_32x46_couple");
        flags_solid = FAULT_FLAGS_SOLID;
        flags_checker = FAULT_FLAGS_CHECKER;
        run_cycles(20);

        // Checkerboard first, so that the solid run must clear flag 0
        start_bist(1'b1);
        wait_bist_end();
        $display("BIST checkerboard background: flags %03h after %0d cycles", fail_held, bist_length);
        run_cycles(200);
        start_bist(1'b0);
        wait_bist_end();
        $display("BIST solid background: flags %03h after %0d cycles", fail_held, bist_length);
        run_cycles(200);

        // Abort, then a full run that reports the same flags
        start_bist(1'b1);
        run_cycles(600);
        abort_bist();
        run_cycles(40);
        start_bist(1'b1);
        wait_bist_end();
        run_cycles(40);
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin
        rst_n = 1'b0;
        ld_valid = 1'b0;
        ld_last = 1'b0;
        ld_data = '0;
        res_ready = 1'b0;
        bist_start = 1'b0;
        bist_mode = 1'b0;
        bist_abort = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;

        cycle = 0;
        failures = 0;
        finished = 1'b0;
        reset_left = 8;
        rst_n_before = 1'b1;
        armed = 1'b0;
        gap_percent = 0;
        offer_candidate = -1;
        offer_word = 0;
        ld_fire = 1'b0;
        holding = 0;
        load_active = 1'b0;
        load_start = 0;
        load_gapless = 1'b0;
        loads_done = 0;
        ready_wait = 0;
        ready_percent = 100;
        res_fire = 1'b0;
        last_res_valid = 1'b0;
        last_res_data = '0;
        results_done = 0;
        require_pass = 1'b0;
        stall_cycles = 0;
        list_acs = 4'd8;
        list_acs_known = 1'b0;
        bist_request = 1'b0;
        bist_request_mode = 1'b0;
        bist_abort_level = 1'b0;
        bist_phase = BIST_IDLE;
        bist_start_cycle = 0;
        bist_floor = 0;
        bist_end_cycle = 0;
        bist_length = 0;
        bist_busy_seen = 1'b0;
        bist_fall_wait = 0;
        bist_aborted = 1'b0;
        bist_done_count = 0;
        bist_flags_armed = 1'b0;
        bist_flags_from = 0;
        last_bist_done = 1'b0;
        bist_runs = 0;
        flags_solid = 12'h000;
        flags_checker = 12'h000;
        fail_expected = 12'h000;
        fail_held = 12'h000;
        fail_cleared = 1'b0;
        candidate_count = 0;
        next_candidate = 0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "smoke";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
        if (random_state == 0)
            random_state = 1;

        case (test_name)
            "smoke":        test_stream("tests/cases/eng_smoke.hex");
            "workload":     test_workload();
            "random":       test_random();
            "strong": begin
                require_pass = 1'b1;
                test_stream("tests/cases/eng_strong.hex");
            end
            "ties":         test_stream("tests/cases/eng_ties.hex");
            "lists":        test_stream("tests/cases/eng_lists.hex");
            "decisions": begin
                test_stream("tests/cases/eng_rows.hex");
                test_stream("tests/cases/eng_best.hex");
            end
            "reset":        test_reset();
            "bist":         test_bist();
            "backpressure": test_backpressure();
            "faults":       test_faults();
            default:        fail(-1, {"unknown test ", test_name});
        endcase

        run_cycles(20);
        if (outstanding())
            fail(current_candidate(), "candidates left without results");
        finish_run();
    end

endmodule
