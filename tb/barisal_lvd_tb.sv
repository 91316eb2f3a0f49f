// ============================================================================
// barisal_lvd_tb.sv: self-checking testbench of the decoder top
// ============================================================================

module barisal_lvd_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int  VECTOR_DEPTH   = 131072;
    localparam int  MAX_RECORDS    = 4096;
    localparam int  MAX_CANDIDATES = 8192;
    localparam int  MAX_ERRORS     = 10;
    localparam int  ENGINES        = 8;
    localparam int  TAG_LIMIT      = 63;
    localparam real PCLK_PERIOD    = 5.0;
    localparam real TCK_PERIOD     = 40.0;
    localparam real TRANSFER_SLACK = 24.0;
    localparam int  PAST_END       = 24;

    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [11:0] ADDR_CTRL       = 12'h004;
    localparam logic [11:0] ADDR_STATUS     = 12'h008;
    localparam logic [11:0] ADDR_CANDIDATES = 12'h00C;
    localparam logic [11:0] ADDR_OUTCOMES   = 12'h010;

    localparam logic [31:0] CTRL_DEFAULT    = 32'h0000_FF01;
    localparam logic [15:0] ID_BLOCK        = 16'h4C56;
    localparam logic [7:0]  ID_VERSION      = 8'h11;
    localparam logic [3:0]  IDCODE_VERSION  = 4'h2;
    localparam logic [15:0] IDCODE_PART     = 16'hB1D0;

    localparam logic [3:0]  IR_IDCODE       = 4'b0001;
    localparam logic [3:0]  IR_BIST_CTRL    = 4'b0100;
    localparam logic [3:0]  IR_BIST_STATUS  = 4'b0101;
    localparam logic [3:0]  IR_BYPASS       = 4'b1111;

    localparam logic [95:0] ENGINE_FIELD    = {10'd0, 3'b111, 83'd0};

    // ========================================================================
    // Ports
    // ========================================================================

    logic        core_clk;
    logic        rst_n;
    logic        llr_valid;
    logic        llr_ready;
    logic [47:0] llr_data;
    logic [31:0] llr_desc;
    logic        llr_last;
    logic        res_valid;
    logic        res_ready;
    logic [95:0] res_data;
    logic        pclk;
    logic        presetn;
    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [11:0] paddr;
    logic [31:0] pwdata;
    logic [3:0]  pstrb;
    logic [2:0]  pprot;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        tck;
    logic        tms;
    logic        tdi;
    logic        tdo;
    logic        trst_n;
    logic        scan_en;
    logic [34:0] scan_in;
    logic [34:0] scan_out;

    barisal_lvd dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .llr_valid (llr_valid),
        .llr_ready (llr_ready),
        .llr_data  (llr_data),
        .llr_desc  (llr_desc),
        .llr_last  (llr_last),
        .res_valid (res_valid),
        .res_ready (res_ready),
        .res_data  (res_data),
        .pclk      (pclk),
        .presetn   (presetn),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .paddr     (paddr),
        .pwdata    (pwdata),
        .pstrb     (pstrb),
        .pprot     (pprot),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .tck       (tck),
        .tms       (tms),
        .tdi       (tdi),
        .tdo       (tdo),
        .trst_n    (trst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Run state
    // ========================================================================

    // Every variable starts defined, because gate-level runs fill the
    // uninitialized ones with random values.
    string test_name   = "smoke";
    bit    finished    = 1'b0;
    int    error_count = 0;
    real   watchdog_ns = 0.0;
    real   core_period = 1.111;
    int    list_acs    = 8;

    // Vector records
    logic [127:0] vectors [VECTOR_DEPTH];
    int           record_count = 0;
    int           record_start    [MAX_RECORDS];
    int           record_beats    [MAX_RECORDS];
    int           record_carrier  [MAX_RECORDS];
    bit           record_error    [MAX_RECORDS];
    logic [95:0]  record_expected [MAX_RECORDS];

    // Accepted candidates, in order of their first beat
    int  candidate_count  = 0;
    int  candidate_record    [MAX_CANDIDATES];
    real candidate_offer_ns  [MAX_CANDIDATES];
    real candidate_first_ns  [MAX_CANDIDATES];
    real candidate_last_ns   [MAX_CANDIDATES];
    real candidate_result_ns [MAX_CANDIDATES];
    int  candidate_engine    [MAX_CANDIDATES];
    bit  candidate_done      [MAX_CANDIDATES];
    int  tag_owner           [64];
    int  outstanding      = 0;
    int  results_received = 0;
    int  engine_last_serial [ENGINES];

    // Counts since the last core reset
    int count_accepted      = 0;
    int count_error_results = 0;
    int count_pass          = 0;
    int count_no_pass       = 0;

    // LLR source
    bit stream_abort   = 1'b0;
    bit stream_running = 1'b0;
    int stream_record  = 0;
    int stream_beat    = 0;
    int gap_percent    = 0;

    // Result sink
    bit ready_scripted = 1'b0;
    int ready_percent  = 100;

    // Reset tracking
    int          core_low_edges   = 0;
    int          core_high_edges  = 0;
    bit          core_reset_acted = 1'b0;
    int          apb_low_edges    = 0;
    int          apb_high_edges   = 0;
    bit          apb_reset_acted  = 1'b0;
    bit          res_held         = 1'b0;
    logic [95:0] res_held_data    = '0;

    // TAP and BIST
    bit         tck_enable        = 1'b1;
    bit         tck_stopped       = 1'b0;
    real        tap_capture_ns    = 0.0;
    real        tap_update_ns     = 0.0;
    logic [8:0] bist_ctrl_written = '0;
    bit         bist_ctrl_known   = 1'b0;
    real        tck_rise_ns       = -1.0;
    bit         tap_reset_acted   = 1'b0;
    real        bist_seen_ns [ENGINES];
    bit         bist_polling      = 1'b0;

    // ========================================================================
    // Reporting
    // ========================================================================

    function automatic void finish_bench();
        if (finished)
            return;
        finished = 1'b1;
        $display("[%0.3f ns] %s: %0d candidates accepted, %0d results checked, %0d errors",
                 $realtime, test_name, candidate_count, results_received, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endfunction

    function automatic void report_error(input string message);
        if (finished)
            return;
        error_count++;
        $display("[%0.3f ns] ERROR %s", $realtime, message);
        if (error_count >= MAX_ERRORS)
            finish_bench();
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    // The three clocks start at unrelated fractional offsets and drift
    // against each other, as the asynchronous crossings must expect.
    initial begin
        real high_ns;
        real low_ns;

        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 1.111;
        high_ns  = $floor(core_period * 500.0 + 0.5) / 1000.0;
        low_ns   = core_period - high_ns;
        core_clk = 1'b0;
        #0.373;
        forever begin
            core_clk = 1'b1;
            #(high_ns);
            core_clk = 1'b0;
            #(low_ns);
        end
    end

    initial begin
        pclk = 1'b0;
        #1.729;
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD / 2.0);
        end
    end

    // tck can be stopped low, to reset the TAP with no edge
    initial begin
        tck        = 1'b0;
        tck_enable = 1'b1;
        #11.371;
        forever begin
            if (!tck_enable) begin
                tck_stopped = 1'b1;
                while (!tck_enable)
                    #1.0;
                tck_stopped = 1'b0;
            end
            #(TCK_PERIOD / 2.0);
            tck = 1'b1;
            #(TCK_PERIOD / 2.0);
            tck = 1'b0;
        end
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    initial begin
        forever begin
            #1000.0;
            if (watchdog_ns > 0.0 && $realtime > watchdog_ns) begin
                report_error($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
                finish_bench();
            end
        end
    end

    // ========================================================================
    // Vector files
    // ========================================================================

    task automatic load_vectors(input string name, input int limit);
        string path;
        int    handle;
        int    position;
        int    total;
        int    beats;

        path   = {"tests/cases/", name};
        handle = $fopen(path, "r");
        if (handle == 0) begin
            report_error($sformatf("vector file %s cannot be read", path));
            finish_bench();
            return;
        end
        $fclose(handle);
        for (int index = 0; index < VECTOR_DEPTH; index++)
            vectors[index] = '0;
        $readmemh(path, vectors);

        total    = int'(vectors[0][15:0]);
        position = 1;
        if (total > MAX_RECORDS)
            total = MAX_RECORDS;
        if (limit > 0 && limit < total)
            total = limit;
        for (int index = 0; index < total; index++) begin
            beats = int'(vectors[position][15:0]);
            if (beats == 0 || position + beats + 1 >= VECTOR_DEPTH) begin
                report_error($sformatf("%s: record %0d is malformed", name, index));
                finish_bench();
                return;
            end
            record_beats[index]    = beats;
            record_carrier[index]  = int'(vectors[position][23:16]);
            record_error[index]    = vectors[position][24];
            record_start[index]    = position + 1;
            record_expected[index] = vectors[position + beats + 1][95:0];
            if (vectors[position + beats][48] !== 1'b1)
                report_error($sformatf("%s: record %0d does not end with llr_last", name, index));
            if (vectors[position + 1][95:90] !== record_expected[index][69:64])
                report_error($sformatf("%s: record %0d has a tag unlike its result", name, index));
            position += beats + 2;
        end
        record_count = total;
        $display("[%0.3f ns] %s: %0d records", $realtime, name, record_count);
    endtask

    function automatic int record_limit(input int default_limit);
        int limit;
        if ($value$plusargs("records=%d", limit))
            return limit;
        return default_limit;
    endfunction

    function automatic int longest_record(input int first, input int count);
        int best;
        best = first;
        for (int index = first; index < first + count; index++)
            if (!record_error[index] && record_beats[index] > record_beats[best])
                best = index;
        return best;
    endfunction

    // ========================================================================
    // LLR source
    // ========================================================================

    task automatic drive_llr_idle();
        llr_valid <= 1'b0;
        llr_data  <= 48'({$urandom, $urandom});
        llr_desc  <= $urandom;
        llr_last  <= 1'($urandom);
    endtask

    function automatic int open_candidate(input int index, input real offer_ns);
        int          serial;
        logic [5:0]  tag;

        serial = candidate_count;
        if (serial >= MAX_CANDIDATES) begin
            report_error("too many candidates for one run");
            finish_bench();
            return -1;
        end
        tag = record_expected[index][69:64];
        candidate_count++;
        candidate_record[serial]    = index;
        candidate_offer_ns[serial]  = offer_ns;
        candidate_first_ns[serial]  = $realtime;
        candidate_last_ns[serial]   = 0.0;
        candidate_result_ns[serial] = 0.0;
        candidate_engine[serial]    = -1;
        candidate_done[serial]      = 1'b0;
        tag_owner[tag]              = serial;
        outstanding++;
        count_accepted++;
        return serial;
    endfunction

    // Inputs change on falling edges and outputs are sampled on rising
    // edges, because Verilator lets a drive made at a rising edge reach the
    // flops on that same edge. A beat is held until it is taken. A core
    // reset ends the stream at once, as the source shares its domain.
    task automatic send_range(input int first, input int count);
        int           index;
        int           beat;
        int           serial;
        bit           offering;
        bit           wait_tag;
        logic [5:0]   tag;
        logic [127:0] word;
        real          offer_ns;

        index    = first;
        beat     = 0;
        serial   = -1;
        offering = 1'b0;
        offer_ns = 0.0;
        while (index < first + count && !stream_abort) begin
            @(negedge core_clk);
            if (stream_abort)
                break;
            if (!offering) begin
                tag      = record_expected[index][69:64];
                wait_tag = (beat == 0) && (tag_owner[tag] >= 0 || outstanding >= TAG_LIMIT);
                if (wait_tag || (gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
                    drive_llr_idle();
                end else begin
                    word      = vectors[record_start[index] + beat];
                    llr_valid <= 1'b1;
                    llr_data  <= word[47:0];
                    llr_last  <= word[48];
                    llr_desc  <= word[95:64];
                    offering  = 1'b1;
                    stream_record = index;
                    stream_beat   = beat;
                    if (beat == 0)
                        offer_ns = -1.0;
                end
            end

            @(posedge core_clk);
            if (stream_abort)
                break;
            if (offering) begin
                if (offer_ns < 0.0)
                    offer_ns = $realtime;
                if (llr_ready === 1'b1) begin
                    if (beat == 0)
                        serial = open_candidate(index, offer_ns);
                    if (beat == record_beats[index] - 1)
                        candidate_last_ns[serial] = $realtime;
                    offering    = 1'b0;
                    beat++;
                    stream_beat = beat;
                    if (beat == record_beats[index]) begin
                        index++;
                        beat = 0;
                    end
                end
            end
        end
        if (!stream_abort) begin
            @(negedge core_clk);
            drive_llr_idle();
        end
    endtask

    task automatic start_stream(input int first, input int count);
        stream_running = 1'b1;
        fork
            begin
                automatic int stream_first = first;
                automatic int stream_count = count;
                send_range(stream_first, stream_count);
                stream_running = 1'b0;
            end
        join_none
    endtask

    task automatic wait_stream(input int timeout_cycles);
        int waited;
        waited = 0;
        while (stream_running && waited < timeout_cycles) begin
            @(posedge core_clk);
            waited++;
        end
        if (stream_running)
            report_error($sformatf("LLR stream stuck at record %0d beat %0d", stream_record, stream_beat));
    endtask

    // ========================================================================
    // Result sink
    // ========================================================================

    always @(negedge core_clk) begin
        if (!ready_scripted) begin
            if (ready_percent >= 100)
                res_ready <= 1'b1;
            else
                res_ready <= ($urandom_range(99) < ready_percent);
        end
    end

    task automatic set_res_ready(input bit value);
        @(negedge core_clk);
        ready_scripted = 1'b1;
        res_ready     <= value;
    endtask

    task automatic wait_drain(input int timeout_cycles);
        int waited;
        waited = 0;
        while (outstanding > 0 && waited < timeout_cycles) begin
            @(posedge core_clk);
            waited++;
        end
        if (outstanding > 0) begin
            for (int tag = 0; tag < 64; tag++)
                if (tag_owner[tag] >= 0)
                    report_error($sformatf("no result for record %0d (tag %0d) after %0d cycles",
                                           candidate_record[tag_owner[tag]], tag, timeout_cycles));
        end
    endtask

    task automatic final_quiet(input int cycles);
        ready_scripted = 1'b0;
        ready_percent  = 100;
        repeat (cycles)
            @(posedge core_clk);
    endtask

    function automatic string field_differences(input logic [95:0] actual, input logic [95:0] expected);
        string text;
        text = "";
        if (actual[63:0] !== expected[63:0])
            text = {text, $sformatf(" INFO %h/%h", actual[63:0], expected[63:0])};
        if (actual[69:64] !== expected[69:64])
            text = {text, $sformatf(" TAG %0d/%0d", actual[69:64], expected[69:64])};
        if (actual[70] !== expected[70])
            text = {text, $sformatf(" PASS %b/%b", actual[70], expected[70])};
        if (actual[72:71] !== expected[72:71])
            text = {text, $sformatf(" RANK %0d/%0d", actual[72:71], expected[72:71])};
        if (actual[82:73] !== expected[82:73])
            text = {text, $sformatf(" DIST %0d/%0d", actual[82:73], expected[82:73])};
        if (actual[87:86] !== expected[87:86])
            text = {text, $sformatf(" ERROR %0d/%0d", actual[87:86], expected[87:86])};
        if (actual[94:88] !== expected[94:88])
            text = {text, $sformatf(" K %0d/%0d", actual[94:88], expected[94:88])};
        if (actual[95] !== expected[95])
            text = {text, " bit 95"};
        return text;
    endfunction

    function automatic void take_result(input logic [95:0] data);
        int          serial;
        int          index;
        int          engine;
        logic [5:0]  tag;
        logic [95:0] expected;
        logic [95:0] compared;

        tag = data[69:64];
        if ($isunknown(tag)) begin
            report_error($sformatf("result with unknown tag: %h", data));
            return;
        end
        serial = tag_owner[tag];
        if (serial < 0) begin
            report_error($sformatf("result for tag %0d, which no outstanding candidate has: %h", tag, data));
            return;
        end
        index    = candidate_record[serial];
        expected = record_expected[index];
        engine   = -1;

        if (expected[87:86] != 2'd0) begin
            compared = data;
            if (data[85:83] !== 3'd0)
                report_error($sformatf("record %0d: error result with ENGINE %0d", index, data[85:83]));
        end else begin
            compared = data & ~ENGINE_FIELD;
            if ($isunknown(data[85:83]))
                report_error($sformatf("record %0d: ENGINE field unknown", index));
            else
                engine = int'(data[85:83]);
        end
        if (compared !== expected)
            report_error($sformatf("record %0d tag %0d: result %h, expected %h:%s",
                                   index, tag, data, expected, field_differences(compared, expected)));

        if (engine >= 0) begin
            if (serial <= engine_last_serial[engine])
                report_error($sformatf("engine %0d returned record %0d after a later-loaded one", engine, index));
            engine_last_serial[engine] = serial;
        end

        candidate_engine[serial]    = engine;
        candidate_result_ns[serial] = $realtime;
        candidate_done[serial]      = 1'b1;
        tag_owner[tag]              = -1;
        outstanding--;
        results_received++;
        if (expected[87:86] != 2'd0)
            count_error_results++;
        else if (expected[70])
            count_pass++;
        else
            count_no_pass++;
    endfunction

    // ========================================================================
    // Core-side checks, every cycle
    // ========================================================================

    // A reset takes effect at the third rising edge after its pin falls, so
    // outputs are judged from the fourth. After release the synchronized
    // reset ends at the second or third edge, depending on how it is
    // counted, and the checks below hold under either reading.
    always @(posedge core_clk) begin
        bit in_reset;

        if (rst_n === 1'b1) begin
            if (core_high_edges < 1000000)
                core_high_edges++;
            core_low_edges = 0;
        end else begin
            if (core_low_edges < 1000000)
                core_low_edges++;
            core_high_edges = 0;
        end
        if (core_low_edges >= 4)
            core_reset_acted = 1'b1;

        if (core_reset_acted) begin
            if ($isunknown(llr_ready))
                report_error("llr_ready unknown");
            if ($isunknown(res_valid))
                report_error("res_valid unknown");

            in_reset = (core_low_edges >= 4) || (core_high_edges >= 1 && core_high_edges <= 3);
            if ((in_reset || core_high_edges == 4) && llr_ready !== 1'b0)
                report_error("llr_ready high during a core reset or in the two cycles after it");
            if (in_reset && res_valid !== 1'b0)
                report_error("res_valid high during a core reset");

            if (res_held && core_high_edges > 3) begin
                if (res_valid !== 1'b1)
                    report_error("res_valid fell before its result was taken");
                else if (res_data !== res_held_data)
                    report_error($sformatf("res_data changed while waiting: %h then %h", res_held_data, res_data));
            end
            res_held      = (rst_n === 1'b1) && (res_valid === 1'b1) && (res_ready !== 1'b1);
            res_held_data = res_data;

            if (res_valid === 1'b1 && res_ready === 1'b1)
                take_result(res_data);
        end
    end

    // ========================================================================
    // APB-side checks, every cycle
    // ========================================================================

    always @(posedge pclk) begin
        if (presetn === 1'b1) begin
            if (apb_high_edges < 1000000)
                apb_high_edges++;
            apb_low_edges = 0;
        end else begin
            if (apb_low_edges < 1000000)
                apb_low_edges++;
            apb_high_edges = 0;
        end
        if (apb_low_edges >= 4)
            apb_reset_acted = 1'b1;

        if (apb_reset_acted) begin
            if ($isunknown(pready))
                report_error("pready unknown");
            if ($isunknown(pslverr))
                report_error("pslverr unknown");
            if ((apb_low_edges >= 4 || (apb_high_edges >= 1 && apb_high_edges <= 4)) && pready !== 1'b0)
                report_error("pready high during an APB reset or in the two cycles after it");
            if (apb_high_edges >= 6 && pready !== 1'b1)
                report_error("pready low outside reset");
        end
    end

    // ========================================================================
    // TAP-side checks
    // ========================================================================

    always @(posedge tck)
        tck_rise_ns = $realtime;

    always @(negedge trst_n)
        tap_reset_acted = 1'b1;

    always @(tdo) begin
        if (tap_reset_acted && trst_n === 1'b1 && $realtime != tck_rise_ns)
            report_error("tdo changed away from a rising tck edge");
    end

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic clear_outstanding();
        for (int tag = 0; tag < 64; tag++)
            tag_owner[tag] = -1;
        outstanding         = 0;
        count_accepted      = 0;
        count_error_results = 0;
        count_pass          = 0;
        count_no_pass       = 0;
    endtask

    // Every candidate and result still held at release has been cut.
    task automatic core_reset_pulse(input int low_cycles);
        @(posedge core_clk);
        stream_abort = 1'b1;
        @(negedge core_clk);
        rst_n <= 1'b0;
        drive_llr_idle();
        repeat (low_cycles)
            @(negedge core_clk);
        rst_n <= 1'b1;
        clear_outstanding();
        stream_abort = 1'b0;
    endtask

    task automatic apb_reset_pulse(input int low_cycles);
        @(negedge pclk);
        presetn <= 1'b0;
        repeat (low_cycles)
            @(negedge pclk);
        presetn <= 1'b1;
    endtask

    // trst_n starts high so that its fall is an edge in two-state
    // simulation too.
    task automatic power_on_reset();
        rst_n   = 1'b0;
        presetn = 1'b0;
        trst_n  = 1'b1;
        #2.1;
        trst_n  = 1'b0;
        repeat (12)
            @(negedge core_clk);
        #17.3;
        trst_n = 1'b1;
        repeat (6)
            @(negedge pclk);
        presetn <= 1'b1;
        @(negedge core_clk);
        rst_n <= 1'b1;
        clear_outstanding();
        repeat (24)
            @(posedge core_clk);
    endtask

    // ========================================================================
    // APB master
    // ========================================================================

    task automatic apb_idle();
        psel    <= 1'b0;
        penable <= 1'b0;
        pwrite  <= 1'($urandom);
        paddr   <= 12'($urandom);
        pwdata  <= $urandom;
        pstrb   <= 4'($urandom);
        pprot   <= 3'($urandom);
    endtask

    task automatic apb_transfer(input bit write, input logic [11:0] address,
                                input logic [31:0] write_data, input logic [3:0] strobe,
                                output logic [31:0] read_data, output logic error);
        int waited;

        @(negedge pclk);
        psel    <= 1'b1;
        penable <= 1'b0;
        pwrite  <= write;
        paddr   <= address;
        pwdata  <= write ? write_data : $urandom;
        pstrb   <= write ? strobe : 4'b0000;
        pprot   <= 3'($urandom);
        @(negedge pclk);
        penable <= 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (pready !== 1'b1 && waited < 64);
        if (pready !== 1'b1)
            report_error($sformatf("APB access to 0x%03h never completed", address));
        read_data = prdata;
        error     = pslverr;
        if ($isunknown(error))
            report_error($sformatf("pslverr unknown on access to 0x%03h", address));
        if (!write && $isunknown(read_data))
            report_error($sformatf("prdata unknown on read of 0x%03h", address));
        @(negedge pclk);
        apb_idle();
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        apb_transfer(1'b0, address, 32'd0, 4'b0000, data, error);
        if (error !== 1'b0)
            report_error($sformatf("pslverr on read of 0x%03h", address));
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
        logic [31:0] unused;
        logic        error;
        apb_transfer(1'b1, address, data, strobe, unused, error);
        if (error !== 1'b0)
            report_error($sformatf("pslverr on write of 0x%03h", address));
    endtask

    task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] data;
        apb_read(address, data);
        if ((data & mask) !== (expected & mask))
            report_error($sformatf("register 0x%03h reads %h, expected %h (mask %h)", address, data, expected, mask));
    endtask

    task automatic apb_check_refused(input bit write, input logic [11:0] address);
        logic [31:0] data;
        logic        error;
        apb_transfer(write, address, $urandom, 4'b1111, data, error);
        if (error !== 1'b1)
            report_error($sformatf("%s of 0x%03h completed without pslverr", write ? "write" : "read", address));
        if (!write && data !== 32'd0)
            report_error($sformatf("refused read of 0x%03h returned %h", address, data));
    endtask

    // Each field is judged alone, so that an error names the field
    function automatic void check_id_fields(input logic [31:0] id, input string when);
        if (id[31:16] !== ID_BLOCK)
            report_error($sformatf("ID %s reads %h: block code (bits 31:16) is %h, expected %h",
                                   when, id, id[31:16], ID_BLOCK));
        if (id[15:12] !== 4'h0)
            report_error($sformatf("ID %s reads %h: bits 15:12 are %h, expected 0", when, id, id[15:12]));
        if (id[11:4] !== ID_VERSION)
            report_error($sformatf("ID %s reads %h: VERSION (bits 11:4) is %h, expected %h",
                                   when, id, id[11:4], ID_VERSION));
        if (id[3:0] !== 4'd4 && id[3:0] !== 4'd8)
            report_error($sformatf("ID %s reads %h: LIST_ACS (bits 3:0) is %h, expected 4 or 8", when, id, id[3:0]));
    endfunction

    task automatic read_list_acs();
        logic [31:0] id;
        apb_read(ADDR_ID, id);
        check_id_fields(id, "at start");
        list_acs = int'(id[3:0]);
        if (list_acs == 0)
            list_acs = 8;
    endtask

    // Counters may lag by eight APB and four core cycles.
    task automatic check_counters();
        logic [31:0] candidates;
        logic [31:0] outcomes;

        repeat (8)
            @(posedge core_clk);
        repeat (12)
            @(posedge pclk);
        apb_read(ADDR_CANDIDATES, candidates);
        apb_read(ADDR_OUTCOMES, outcomes);
        if (candidates[31:16] !== 16'(count_error_results))
            report_error($sformatf("CANDIDATES error count %0d, expected %0d", candidates[31:16], count_error_results));
        if (candidates[15:0] !== 16'(count_accepted))
            report_error($sformatf("CANDIDATES first-beat count %0d, expected %0d", candidates[15:0], count_accepted));
        if (outcomes[15:0] !== 16'(count_pass))
            report_error($sformatf("OUTCOMES pass count %0d, expected %0d", outcomes[15:0], count_pass));
        if (outcomes[31:16] !== 16'(count_no_pass))
            report_error($sformatf("OUTCOMES no-pass count %0d, expected %0d", outcomes[31:16], count_no_pass));
    endtask

    // ========================================================================
    // TAP master
    // ========================================================================

    // tdo is launched on the rising edge, so it is sampled on the falling
    // edge, where tms and tdi for the next rising edge are also driven.
    task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
        @(negedge tck);
        tdo_value = tdo;
        tms <= tms_value;
        tdi <= tdi_value;
    endtask

    // A nonzero pause_at leaves Shift after that many bits and returns
    // through Pause and Exit2.
    task automatic tap_shift(input int length, input int pause_at, input logic [127:0] data_in,
                             output logic [127:0] data_out);
        logic sample;
        data_out = '0;
        for (int position = 0; position < length; position++) begin
            tap_step(position == length - 1 || position == pause_at - 1, data_in[position], sample);
            if ($isunknown(sample))
                report_error($sformatf("tdo unknown in a shift state, bit %0d", position));
            data_out[position] = sample;
            if (position == pause_at - 1 && position != length - 1) begin
                tap_step(1'b0, 1'($urandom), sample);
                tap_step(1'b0, 1'($urandom), sample);
                tap_step(1'b1, 1'($urandom), sample);
                tap_step(1'b0, 1'($urandom), sample);
            end
        end
        tap_step(1'b1, 1'($urandom), sample);
        tap_step(1'b0, 1'($urandom), sample);
        tap_update_ns = $realtime;
    endtask

    // Every scan starts and ends in Run-Test/Idle
    task automatic tap_scan(input bit instruction, input int length, input logic [127:0] data_in,
                            output logic [127:0] data_out);
        tap_scan_paused(instruction, length, 0, data_in, data_out);
    endtask

    task automatic tap_scan_paused(input bit instruction, input int length, input int pause_at,
                                   input logic [127:0] data_in, output logic [127:0] data_out);
        logic sample;
        tap_step(1'b1, 1'($urandom), sample);
        if (instruction)
            tap_step(1'b1, 1'($urandom), sample);
        tap_step(1'b0, 1'($urandom), sample);
        tap_step(1'b0, 1'($urandom), sample);
        tap_capture_ns = $realtime - TCK_PERIOD / 2.0;
        tap_shift(length, pause_at, data_in, data_out);
    endtask

    task automatic tap_load_ir(input logic [3:0] code);
        logic [127:0] captured;
        tap_scan(1'b1, 4, {124'd0, code}, captured);
        if (captured[3:0] !== 4'b0001)
            report_error($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
    endtask

    task automatic tap_enter_idle();
        logic sample;
        tap_step(1'b0, 1'b0, sample);
        tap_step(1'b0, 1'b0, sample);
    endtask

    task automatic tap_reset_by_tms();
        logic sample;
        repeat (5)
            tap_step(1'b1, 1'($urandom), sample);
        tap_step(1'b0, 1'b0, sample);
        bist_ctrl_known = 1'b0;
    endtask

    function automatic void check_idcode_fields(input logic [31:0] idcode, input string when);
        if (idcode[31:28] !== IDCODE_VERSION)
            report_error($sformatf("IDCODE %s reads %h: version (bits 31:28) is %h, expected %h",
                                   when, idcode, idcode[31:28], IDCODE_VERSION));
        if (idcode[27:12] !== IDCODE_PART)
            report_error($sformatf("IDCODE %s reads %h: part number (bits 27:12) is %h, expected %h",
                                   when, idcode, idcode[27:12], IDCODE_PART));
        if (idcode[11:1] !== 11'd0)
            report_error($sformatf("IDCODE %s reads %h: manufacturer (bits 11:1) is %h, expected 000",
                                   when, idcode, idcode[11:1]));
        if (idcode[0] !== 1'b1)
            report_error($sformatf("IDCODE %s reads %h: bit 0 is %b, expected 1", when, idcode, idcode[0]));
    endfunction

    task automatic check_idcode(input bit load_instruction, input string when);
        logic [127:0] captured;
        if (load_instruction)
            tap_load_ir(IR_IDCODE);
        tap_scan(1'b0, 32, {96'd0, 32'($urandom)}, captured);
        check_idcode_fields(captured[31:0], when);
    endtask

    task automatic check_bypass(input logic [3:0] code);
        logic [127:0] pattern;
        logic [127:0] captured;
        tap_load_ir(code);
        pattern = {96'd0, $urandom};
        tap_scan(1'b0, 33, pattern, captured);
        if (captured[0] !== 1'b0 || captured[32:1] !== pattern[31:0])
            report_error($sformatf("instruction %b: bypass shifted %h out for %h in", code, captured[32:0], pattern[31:0]));
    endtask

    // IEEE 1149.1 shifts tdi in at the far end of the selected register, so
    // the bits that follow the register's own length are the tdi bits of the
    // same scan. BIST_CTRL is left holding a zero mask, which starts nothing.
    task automatic check_dr_length(input logic [3:0] code, input int length);
        logic [127:0] pattern;
        logic [127:0] captured;

        pattern = {$urandom, $urandom, $urandom, $urandom};
        if (code == IR_BIST_CTRL)
            pattern[PAST_END +: 9] = 9'd0;
        tap_load_ir(code);
        tap_scan(1'b0, length + PAST_END, pattern, captured);
        if (code == IR_IDCODE)
            check_idcode_fields(captured[31:0], "in the length scan");
        if (captured[length +: PAST_END] !== pattern[PAST_END-1:0])
            report_error($sformatf("instruction %b: the %0d bits after bit %0d read %h, not the tdi bits %h",
                                   code, PAST_END, length - 1, captured[length +: PAST_END], pattern[PAST_END-1:0]));
        if (code == IR_BIST_CTRL) begin
            bist_ctrl_written = 9'd0;
            bist_ctrl_known   = 1'b1;
        end
    endtask

    task automatic check_tap_paths();
        logic [127:0] captured;
        logic         sample;

        // Pauses in an instruction and a data scan
        tap_scan_paused(1'b1, 4, 2, {124'd0, IR_IDCODE}, captured);
        if (captured[3:0] !== 4'b0001)
            report_error($sformatf("paused IR scan captured %b", captured[3:0]));
        tap_scan_paused(1'b0, 32, 13, {96'd0, 32'($urandom)}, captured);
        check_idcode_fields(captured[31:0], "in a paused scan");

        // Select-IR-Scan to Test-Logic-Reset selects IDCODE again
        tap_load_ir(IR_BYPASS);
        repeat (3)
            tap_step(1'b1, 1'($urandom), sample);
        tap_step(1'b0, 1'b0, sample);
        check_idcode(1'b0, "after Select-IR-Scan to Test-Logic-Reset");
    endtask

    task automatic tck_stop();
        tck_enable = 1'b0;
        while (!tck_stopped)
            #1.0;
    endtask

    // TMS 0,1,1,0,0 from the first edge after release reaches Shift-IR
    task automatic tap_reset_stopped_clock();
        logic         sample;
        logic [127:0] captured;

        tck_stop();
        #3.7;
        trst_n = 1'b0;
        #29.3;
        trst_n = 1'b1;
        #13.1;
        tms = 1'b0;
        tdi = 1'b0;
        tck_enable = 1'b1;
        bist_ctrl_known = 1'b0;
        tap_step(1'b1, 1'b0, sample);
        tap_step(1'b1, 1'b0, sample);
        tap_step(1'b0, 1'b0, sample);
        tap_step(1'b0, 1'b0, sample);
        tap_shift(4, 0, {124'd0, IR_IDCODE}, captured);
        if (captured[3:0] !== 4'b0001)
            report_error($sformatf("first IR scan after a TAP reset captured %b", captured[3:0]));
        check_idcode(1'b0, "loaded after a trst_n reset");
    endtask

    // ========================================================================
    // BIST through the TAP
    // ========================================================================

    task automatic bist_write_ctrl(input logic [7:0] mask, input bit mode);
        logic [127:0] captured;
        tap_load_ir(IR_BIST_CTRL);
        tap_scan(1'b0, 9, {119'd0, mode, mask}, captured);
        if (bist_ctrl_known && captured[8:0] !== bist_ctrl_written)
            report_error($sformatf("BIST_CTRL captured %h, last written %h", captured[8:0], bist_ctrl_written));
        bist_ctrl_written = {mode, mask};
        bist_ctrl_known   = 1'b1;
    endtask

    task automatic bist_read_status(output logic [97:0] status);
        logic [127:0] captured;
        tap_load_ir(IR_BIST_STATUS);
        tap_scan(1'b0, 98, '0, captured);
        status = captured[97:0];
    endtask

    // A selected engine may first finish the candidates it holds.
    task automatic bist_poll_done(input int max_polls, output logic [97:0] status, output real last_busy_ns);
        int polls;
        polls        = 0;
        last_busy_ns = tap_update_ns;
        bist_read_status(status);
        while (status[0] !== 1'b1 && polls < max_polls) begin
            if (status !== 98'd0)
                report_error($sformatf("BIST status %h while not done", status));
            last_busy_ns = tap_capture_ns;
            polls++;
            bist_read_status(status);
        end
        if (status[0] !== 1'b1)
            report_error("BIST never reported done");
        $display("[%0.3f ns] BIST status done %b abort %b after %0d busy polls",
                 $realtime, status[0], status[1], polls);
    endtask

    task automatic bist_wait_done(input int max_polls, output logic [97:0] status, output real last_busy_ns);
        bist_poll_done(max_polls, status, last_busy_ns);
        if (status[97:2] !== 96'd0)
            report_error($sformatf("BIST fail flags %h", status[97:2]));
    endtask

    // ========================================================================
    // Throughput figures
    // ========================================================================

    // The first result of each engine includes its load, so the mean runs
    // from each engine's second result to its last.
    task automatic report_interval(input string figure, input int first_serial, input int last_serial,
                                   input real bound);
        real  second_ns  [ENGINES];
        real  final_ns   [ENGINES];
        int   results    [ENGINES];
        real  interval;
        real  worst;
        real  steady_from;
        real  steady_to;
        int   worst_engine;
        string line;

        for (int engine = 0; engine < ENGINES; engine++) begin
            results[engine]   = 0;
            second_ns[engine] = 0.0;
            final_ns[engine]  = 0.0;
        end
        for (int serial = first_serial; serial < last_serial; serial++) begin
            automatic int engine = candidate_engine[serial];
            if (candidate_done[serial] && engine >= 0) begin
                if (results[engine] == 1)
                    second_ns[engine] = candidate_result_ns[serial];
                final_ns[engine] = candidate_result_ns[serial];
                results[engine]++;
            end
        end

        worst        = 0.0;
        worst_engine = -1;
        steady_from  = 0.0;
        steady_to    = 1.0e12;
        line         = "";
        for (int engine = 0; engine < ENGINES; engine++) begin
            if (results[engine] < 3) begin
                report_error($sformatf("%s: engine %0d gave %0d results, too few to measure",
                                       figure, engine, results[engine]));
                continue;
            end
            interval = (final_ns[engine] - second_ns[engine]) / (results[engine] - 2) / core_period;
            line     = {line, $sformatf(" %0d:%0.1f", engine, interval)};
            if (interval > worst) begin
                worst        = interval;
                worst_engine = engine;
            end
            if (second_ns[engine] > steady_from)
                steady_from = second_ns[engine];
            if (final_ns[engine] < steady_to)
                steady_to = final_ns[engine];
        end
        $display("[%0.3f ns] %s per engine (cycles):%s", $realtime, figure, line);
        $display("FIGURE %s %0d", figure, $rtoi($ceil(worst)));
        if (figure == "k80_cycles") begin
            $display("FIGURE steady_from_ns %0d", $rtoi(steady_from));
            $display("FIGURE steady_to_ns %0d", $rtoi(steady_to));
        end
        if (worst > bound)
            report_error($sformatf("%s: engine %0d takes %0.1f cycles a candidate, bound %0.0f",
                                   figure, worst_engine, worst, bound));
    endtask

    function automatic logic [7:0] engines_used(input int first_serial, input int last_serial);
        logic [7:0] used;
        used = 8'd0;
        for (int serial = first_serial; serial < last_serial; serial++)
            if (candidate_done[serial] && candidate_engine[serial] >= 0)
                used[candidate_engine[serial]] = 1'b1;
        return used;
    endfunction

    // Engine numbers in load order, engine i of the list in bits 3i+2:3i
    function automatic void check_dispatch(input int first_serial, input int count, input logic [47:0] order,
                                           input string context_name);
        for (int position = 0; position < count; position++) begin
            automatic int serial   = first_serial + position;
            automatic int expected = int'(order[3 * position +: 3]);
            if (serial >= candidate_count || !candidate_done[serial])
                report_error($sformatf("%s: candidate %0d has no result", context_name, position));
            else if (candidate_engine[serial] != expected)
                report_error($sformatf("%s: candidate %0d went to engine %0d, expected %0d",
                                       context_name, position, candidate_engine[serial], expected));
        end
    endfunction

    function automatic void check_engines_within(input int first_serial, input int last_serial,
                                                 input logic [7:0] allowed, input string context_name);
        for (int serial = first_serial; serial < last_serial; serial++)
            if (candidate_done[serial] && candidate_engine[serial] >= 0 && !allowed[candidate_engine[serial]])
                report_error($sformatf("%s: record %0d decoded by engine %0d, outside %b",
                                       context_name, candidate_record[serial], candidate_engine[serial], allowed));
    endfunction

    // The accumulators are free again once a candidate's K + 1 words have
    // gone to an engine, which takes up to 1.6 (K + 1) cycles into an engine
    // that is decoding. While fewer than sixteen earlier candidates are
    // outstanding a slot is free for it, so the next candidate, offered at
    // once and with no gaps, must be taken within that time, its own beats,
    // a split at each pass over 3K-1 and a fixed pipeline latency.
    task automatic check_transfer_times(input int first_serial, input int last_serial);
        real worst;
        int  checked;

        worst   = -1.0e9;
        checked = 0;
        for (int serial = first_serial; serial + 1 < last_serial; serial++) begin
            automatic int  next   = serial + 1;
            automatic int  k      = int'(vectors[record_start[candidate_record[serial]]][86:80]);
            automatic int  k_next = int'(vectors[record_start[candidate_record[next]]][86:80]);
            automatic int  beats  = record_beats[candidate_record[next]];
            automatic int  held   = 0;
            automatic real from_ns;
            automatic real cycles;
            automatic real bound;

            for (int earlier = first_serial; earlier < serial; earlier++)
                if (!candidate_done[earlier] || candidate_result_ns[earlier] > candidate_last_ns[serial])
                    held++;
            if (held >= 2 * ENGINES)
                continue;
            from_ns = (candidate_offer_ns[next] > candidate_last_ns[serial]) ? candidate_offer_ns[next]
                                                                               : candidate_last_ns[serial];
            cycles  = (candidate_last_ns[next] - from_ns) / core_period;
            bound   = beats + (8 * beats) / (3 * k_next) + 1 + 1.6 * (k + 1) + TRANSFER_SLACK;
            checked++;
            if (cycles - bound > worst)
                worst = cycles - bound;
            if (cycles > bound + 0.5)
                report_error($sformatf("record %0d (K = %0d, %0d beats) taken in %0d cycles after record %0d (K = %0d), bound %0d",
                                       candidate_record[next], k_next, beats, $rtoi(cycles),
                                       candidate_record[serial], k, $rtoi(bound)));
        end
        if (checked == 0)
            report_error("no transfer into a free slot to check");
        else
            $display("[%0.3f ns] %0d transfers checked, the slowest %0.1f cycles within its bound",
                     $realtime, checked, -worst);
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic run_smoke();
        load_vectors("top_smoke.hex", record_limit(0));
        start_stream(0, record_count);
        wait_stream(400000);
        wait_drain(40000);
        final_quiet(300);
        check_counters();
    endtask

    task automatic run_workload();
        read_list_acs();
        $display("FIGURE list_acs %0d", list_acs);
        load_vectors("top_workload.hex", record_limit(120));
        start_stream(0, record_count);
        wait_stream(1000000);
        wait_drain(40000);
        final_quiet(300);
        report_interval("k80_cycles", 0, candidate_count, 240.0 * 64.0 / list_acs + 300.0);
        check_transfer_times(0, candidate_count);
        check_counters();
    endtask

    task automatic run_burst();
        real last_ns;
        real burst_ns;
        int  carriers;

        read_list_acs();
        if (list_acs == 4)
            load_vectors("top_burst3.hex", record_limit(0));
        else
            load_vectors("top_burst.hex", record_limit(0));
        carriers = 0;
        for (int index = 0; index < record_count; index++)
            if (record_carrier[index] + 1 > carriers)
                carriers = record_carrier[index] + 1;
        start_stream(0, record_count);
        wait_stream(1000000);
        wait_drain(40000);
        last_ns = 0.0;
        for (int serial = 0; serial < candidate_count; serial++)
            if (candidate_result_ns[serial] > last_ns)
                last_ns = candidate_result_ns[serial];
        burst_ns = last_ns - candidate_offer_ns[0];
        $display("[%0.3f ns] burst of %0d candidates from %0d carriers", $realtime, record_count, carriers);
        $display("FIGURE burst_ns %0d", $rtoi($ceil(burst_ns)));
        if (burst_ns > 100000.0)
            report_error($sformatf("burst took %0.0f ns, deadline 100000 ns", burst_ns));
        check_transfer_times(0, candidate_count);
        final_quiet(300);
    endtask

    task automatic run_random();
        gap_percent   = 30;
        ready_percent = 60;
        load_vectors("top_random.hex", record_limit(0));
        start_stream(0, record_count);
        wait_stream(1000000);
        wait_drain(60000);
        gap_percent = 0;
        final_quiet(300);
        check_counters();
    endtask

    task automatic run_errors();
        int error_records;

        gap_percent   = 10;
        ready_percent = 80;
        load_vectors("top_errors.hex", record_limit(0));
        error_records = 0;
        for (int index = 0; index < record_count; index++)
            if (record_error[index])
                error_records++;
        start_stream(0, record_count);
        wait_stream(1000000);
        wait_drain(40000);
        final_quiet(300);
        for (int serial = 0; serial < candidate_count; serial++)
            if (!candidate_done[serial])
                report_error($sformatf("record %0d gave no result", candidate_record[serial]));
        if (candidate_count != record_count)
            report_error($sformatf("%0d of %0d records were accepted", candidate_count, record_count));
        if (count_error_results != error_records)
            report_error($sformatf("%0d error results for %0d error records", count_error_results, error_records));
        check_counters();
    endtask

    task automatic run_k24();
        logic [7:0] used;

        read_list_acs();
        load_vectors("top_k24.hex", record_limit(0));
        start_stream(0, record_count);
        wait_stream(1000000);
        wait_drain(40000);
        final_quiet(300);
        report_interval("k24_cycles", 0, candidate_count, 3.0 * 24.0 * 64.0 / list_acs + 300.0);
        check_transfer_times(0, candidate_count);
        used = engines_used(0, (candidate_count < 16) ? candidate_count : 16);
        if (used !== 8'hFF)
            report_error($sformatf("the first sixteen candidates used engines %b only", used));
        check_counters();
    endtask

    task automatic run_backpressure();
        int pattern [8];

        pattern = '{3000, 40, 1500, 3, 800, 1, 2500, 12};
        load_vectors("top_random.hex", record_limit(60));
        set_res_ready(1'b0);
        start_stream(0, record_count);
        for (int round = 0; round < 3 && (stream_running || outstanding > 0); round++) begin
            for (int step = 0; step < 8; step += 2) begin
                set_res_ready(1'b0);
                repeat (pattern[step])
                    @(posedge core_clk);
                set_res_ready(1'b1);
                repeat (pattern[step + 1])
                    @(posedge core_clk);
            end
        end
        ready_scripted = 1'b0;
        ready_percent  = 50;
        wait_stream(1000000);
        wait_drain(60000);
        final_quiet(300);
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // List ranks on every engine
    // ------------------------------------------------------------------------

    // Every engine must have released each rank and failed a CRC, or the
    // file no longer reaches the list logic of that engine.
    task automatic check_list_reach(input int first_serial, input int last_serial);
        int reached [ENGINES][4];

        for (int engine = 0; engine < ENGINES; engine++)
            for (int kind = 0; kind < 4; kind++)
                reached[engine][kind] = 0;
        for (int serial = first_serial; serial < last_serial; serial++) begin
            automatic logic [95:0] expected = record_expected[candidate_record[serial]];
            automatic int          engine   = candidate_engine[serial];
            if (candidate_done[serial] && engine >= 0 && !(expected[70] && expected[72:71] == 2'd0))
                reached[engine][expected[70] ? int'(expected[72:71]) : 0]++;
        end
        for (int engine = 0; engine < ENGINES; engine++) begin
            $display("[%0.3f ns] engine %0d: %0d failures, ranks 1 to 3 released %0d, %0d, %0d times",
                     $realtime, engine, reached[engine][0], reached[engine][1], reached[engine][2],
                     reached[engine][3]);
            for (int kind = 0; kind < 4; kind++)
                if (reached[engine][kind] == 0)
                    report_error($sformatf("engine %0d was given no %s", engine,
                                           kind == 0 ? "CRC failure" : $sformatf("rank-%0d release", kind)));
        end
    endtask

    task automatic run_lists();
        load_vectors("top_lists.hex", record_limit(0));
        start_stream(0, record_count);
        wait_stream(1000000);
        wait_drain(40000);
        final_quiet(300);
        check_transfer_times(0, candidate_count);
        check_list_reach(0, candidate_count);
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Resets of each domain
    // ------------------------------------------------------------------------

    task automatic run_resets();
        int          next;
        int          cut;
        int          phase_start;
        int          waited;
        real         apb_reset_ns;
        logic [31:0] data;

        load_vectors("top_workload.hex", record_limit(0));

        // Core reset mid-candidate with results waiting
        apb_write(ADDR_CTRL, 32'h0000_7F01, 4'b1111);
        start_stream(0, 10);
        wait_stream(100000);
        waited = 0;
        while (results_received < 2 && waited < 20000) begin
            @(posedge core_clk);
            waited++;
        end
        set_res_ready(1'b0);
        waited = 0;
        while (res_valid !== 1'b1 && waited < 20000) begin
            @(posedge core_clk);
            waited++;
        end
        if (res_valid !== 1'b1)
            report_error("no result waiting before the core reset");
        cut = longest_record(10, record_count - 10);
        start_stream(cut, 1);
        waited = 0;
        while (!(stream_record == cut && stream_beat >= record_beats[cut] / 2) && waited < 20000) begin
            @(posedge core_clk);
            waited++;
        end
        if (stream_beat < record_beats[cut] / 2)
            report_error("the candidate to cut never reached its middle");
        if (outstanding < 2)
            report_error("too few candidates in flight at the core reset");
        fork
            core_reset_pulse(150);
            begin
                repeat (60)
                    @(posedge core_clk);
                apb_check(ADDR_STATUS, 32'h0001_0000, 32'h0001_FFFF);
                apb_check(ADDR_CANDIDATES, 32'd0, 32'hFFFF_FFFF);
                apb_check(ADDR_OUTCOMES, 32'd0, 32'hFFFF_FFFF);
            end
        join
        if (stream_running)
            report_error("LLR stream did not stop at the core reset");

        // First beat offered at once after release
        ready_scripted = 1'b0;
        phase_start    = candidate_count;
        next           = (cut == 10) ? 11 : 10;
        start_stream(next, 12);
        wait_stream(200000);
        wait_drain(40000);
        if (candidate_count - phase_start != 12)
            report_error("candidates after the core reset were lost");
        else if (candidate_record[phase_start] != next)
            report_error("the first candidate after the core reset was not taken first");
        apb_check(ADDR_CTRL, 32'h0000_7F01, 32'hFFFF_FFFF);
        apb_check(ADDR_STATUS, 32'd0, 32'h0001_0000);
        check_engines_within(0, candidate_count, 8'h7F, "core reset, ENGINE_MASK 0x7F");
        check_counters();
        next += 12;

        // ENABLE = 0 holds across a core reset
        apb_write(ADDR_CTRL, 32'h0000_FF00, 4'b1111);
        repeat (10)
            @(posedge pclk);
        core_reset_pulse(8);
        phase_start = candidate_count;
        start_stream(next, 1);
        repeat (200)
            @(posedge core_clk);
        if (candidate_count != phase_start)
            report_error("a candidate was taken after a core reset with ENABLE = 0");
        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
        wait_stream(20000);
        wait_drain(40000);
        next += 1;

        // APB reset in mid-traffic
        apb_write(ADDR_CTRL, 32'h0000_0F01, 4'b1111);
        repeat (20)
            @(posedge pclk);
        phase_start = candidate_count;
        start_stream(next, 24);
        waited = 0;
        while (candidate_count - phase_start < 6 && waited < 20000) begin
            @(posedge core_clk);
            waited++;
        end
        apb_reset_ns = $realtime;
        apb_reset_pulse(8);
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (pready !== 1'b1 && waited < 20);
        apb_check(ADDR_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF);
        apb_read(ADDR_ID, data);
        check_id_fields(data, "after an APB reset");
        wait_stream(400000);
        wait_drain(40000);
        for (int serial = phase_start; serial < candidate_count; serial++)
            if (candidate_done[serial] && candidate_result_ns[serial] < apb_reset_ns
                && candidate_engine[serial] >= 4)
                report_error($sformatf("record %0d decoded by engine %0d under ENGINE_MASK 0x0F",
                                       candidate_record[serial], candidate_engine[serial]));
        next += 24;

        // TAP resets under traffic
        start_stream(next, 16);
        tap_reset_stopped_clock();
        tap_reset_by_tms();
        check_idcode(1'b0, "after a TAP reset by tms");
        check_tap_paths();
        wait_stream(400000);
        wait_drain(40000);
        final_quiet(300);
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    task automatic run_apb();
        logic [31:0] data;
        logic [31:0] status;
        int          first;
        int          longest;
        int          waited;
        int          phase_start;
        int          accepted_before;
        real         settled_ns;
        logic [11:0] unmapped [8];

        load_vectors("top_random.hex", record_limit(0));

        // Reset values
        apb_read(ADDR_ID, data);
        check_id_fields(data, "after the APB reset");
        list_acs = int'(data[3:0]);
        apb_check(ADDR_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF);
        apb_check(ADDR_STATUS, 32'd0, 32'h0001_FFFF);
        apb_check(ADDR_CANDIDATES, 32'd0, 32'hFFFF_FFFF);
        apb_check(ADDR_OUTCOMES, 32'd0, 32'hFFFF_FFFF);

        // Unmapped addresses and read-only registers
        unmapped = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h104, 12'h800, 12'hFFC, 12'h006};
        foreach (unmapped[index]) begin
            apb_check_refused(1'b0, unmapped[index]);
            apb_check_refused(1'b1, unmapped[index]);
        end
        apb_check_refused(1'b1, ADDR_ID);
        apb_check_refused(1'b1, ADDR_STATUS);
        apb_check_refused(1'b1, ADDR_CANDIDATES);
        apb_check_refused(1'b1, ADDR_OUTCOMES);
        apb_read(ADDR_ID, data);
        check_id_fields(data, "after refused writes");
        if (data[3:0] !== 4'(list_acs))
            report_error($sformatf("ID after refused writes reads %h: LIST_ACS (bits 3:0) is %h, expected %h",
                                   data, data[3:0], 4'(list_acs)));
        apb_check(ADDR_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF);
        apb_check(ADDR_CANDIDATES, 32'd0, 32'hFFFF_FFFF);
        apb_check(ADDR_OUTCOMES, 32'd0, 32'hFFFF_FFFF);

        // Byte strobes on CTRL
        apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1111);
        apb_check(ADDR_CTRL, 32'h0000_FF01, 32'hFFFF_FFFF);
        apb_write(ADDR_CTRL, 32'h0000_0000, 4'b0000);
        apb_check(ADDR_CTRL, 32'h0000_FF01, 32'hFFFF_FFFF);
        apb_write(ADDR_CTRL, 32'h0000_0000, 4'b0001);
        apb_check(ADDR_CTRL, 32'h0000_FF00, 32'hFFFF_FFFF);
        apb_write(ADDR_CTRL, 32'hFFFF_A5FF, 4'b0010);
        apb_check(ADDR_CTRL, 32'h0000_A500, 32'hFFFF_FFFF);
        apb_write(ADDR_CTRL, 32'hFFFF_00FF, 4'b1100);
        apb_check(ADDR_CTRL, 32'h0000_A500, 32'hFFFF_FFFF);
        apb_write(ADDR_CTRL, 32'h0000_5A01, 4'b0001);
        apb_check(ADDR_CTRL, 32'h0000_A501, 32'hFFFF_FFFF);
        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
        apb_check(ADDR_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF);

        // Dispatch order and STATUS while no result can leave
        set_res_ready(1'b0);
        phase_start = candidate_count;
        start_stream(0, 2);
        wait_stream(20000);
        repeat (400)
            @(posedge core_clk);
        apb_read(ADDR_STATUS, status);
        if (status[16:0] !== 17'h0_0003)
            report_error($sformatf("STATUS reads %h while engines 0 and 1 hold candidates", status));
        ready_scripted = 1'b0;
        wait_drain(40000);
        check_dispatch(phase_start, 2, {3'd1, 3'd0}, "idle block");
        repeat (40)
            @(posedge core_clk);
        apb_check(ADDR_STATUS, 32'd0, 32'h0001_FFFF);
        first = 2;

        // ENGINE_MASK restricts dispatch
        apb_write(ADDR_CTRL, 32'h0000_2401, 4'b1111);
        repeat (10)
            @(posedge pclk);
        set_res_ready(1'b0);
        phase_start = candidate_count;
        start_stream(first, 4);
        wait_stream(100000);
        ready_scripted = 1'b0;
        wait_drain(40000);
        check_dispatch(phase_start, 4, {3'd5, 3'd2, 3'd5, 3'd2}, "ENGINE_MASK 0x24");
        first += 4;
        apb_write(ADDR_CTRL, 32'h0000_8101, 4'b1111);
        repeat (10)
            @(posedge pclk);
        set_res_ready(1'b0);
        phase_start = candidate_count;
        start_stream(first, 4);
        wait_stream(100000);
        ready_scripted = 1'b0;
        wait_drain(40000);
        check_dispatch(phase_start, 4, {3'd7, 3'd0, 3'd7, 3'd0}, "ENGINE_MASK 0x81");
        first += 4;

        // ENABLE = 0 stops the next first beat only
        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
        repeat (10)
            @(posedge pclk);
        longest = longest_record(first, record_count - first);
        phase_start = candidate_count;
        start_stream(longest, 1);
        while (candidate_count == phase_start)
            @(posedge core_clk);
        apb_write(ADDR_CTRL, 32'h0000_FF00, 4'b1111);
        settled_ns = $realtime + 4.0 * PCLK_PERIOD + 4.0 * core_period;
        wait_stream(20000);
        if (candidate_last_ns[phase_start] < settled_ns)
            report_error("the ENABLE test candidate ended before ENABLE = 0 was settled");
        accepted_before = candidate_count;
        start_stream(longest == first ? first + 1 : first, 1);
        repeat (300) begin
            @(posedge core_clk);
            if (llr_ready !== 1'b0)
                report_error("llr_ready high at a first beat with ENABLE = 0");
        end
        if (candidate_count != accepted_before)
            report_error("a first beat was taken with ENABLE = 0");
        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
        wait_stream(20000);
        wait_drain(40000);
        first += 2;

        // ENGINE_MASK = 0 leaves the candidate waiting in the top
        apb_write(ADDR_CTRL, 32'h0000_0001, 4'b1111);
        repeat (10)
            @(posedge pclk);
        start_stream(first, 1);
        wait_stream(20000);
        waited = int'(2.0 * (3.0 * 80.0 * 64.0 / list_acs + 300.0));
        repeat (waited)
            @(posedge core_clk);
        if (outstanding != 1)
            report_error("a candidate was decoded with ENGINE_MASK = 0");
        apb_check(ADDR_STATUS, 32'd0, 32'h0000_00FF);
        apb_write(ADDR_CTRL, CTRL_DEFAULT, 4'b1111);
        wait_drain(40000);
        first += 1;

        // Counters after traffic
        final_quiet(300);
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    // STATUS bits 15:8 are polled while a run is pending, so that each
    // engine is judged up to its own end of BIST, not the last engine's.
    task automatic poll_bist_status();
        logic [31:0] status;
        for (int engine = 0; engine < ENGINES; engine++)
            bist_seen_ns[engine] = 0.0;
        while (bist_polling) begin
            apb_read(ADDR_STATUS, status);
            for (int engine = 0; engine < ENGINES; engine++)
                if (status[8 + engine] === 1'b1)
                    bist_seen_ns[engine] = $realtime;
            repeat (20)
                @(posedge pclk);
        end
    endtask

    // A second Update-DR while the run is pending must change nothing, so
    // BIST_CTRL keeps the first value and no other engine enters BIST.
    task automatic bist_run_under_traffic(input logic [7:0] mask, input bit mode,
                                          output logic [97:0] status, output real start_ns,
                                          output real busy_ns);
        bist_write_ctrl(mask, mode);
        start_ns     = tap_update_ns;
        bist_polling = 1'b1;
        fork
            begin
                bist_write_ctrl(~mask, ~mode);
                bist_ctrl_written = {mode, mask};
                bist_wait_done(40, status, busy_ns);
                bist_polling = 1'b0;
            end
            poll_bist_status();
        join
        for (int engine = 0; engine < ENGINES; engine++)
            if (!mask[engine] && bist_seen_ns[engine] > 0.0)
                report_error($sformatf("engine %0d entered BIST outside mask %b", engine, mask));
    endtask

    // A result leaves at least 2K x 64/P cycles after its load begins, so a
    // result earlier than 300 cycles after an engine was last seen in BIST
    // was loaded while that engine was closed to new candidates.
    task automatic check_bist_engines(input int first_serial, input int last_serial, input logic [7:0] mask,
                                      input real start_ns, input real seen_ns [ENGINES]);
        real decode_ns;
        decode_ns = 300.0 * core_period;
        for (int serial = first_serial; serial < last_serial; serial++) begin
            automatic int engine = candidate_engine[serial];
            if (candidate_done[serial] && engine >= 0 && mask[engine]
                && candidate_first_ns[serial] > start_ns + 100.0
                && candidate_result_ns[serial] - decode_ns < seen_ns[engine] - 60.0)
                report_error($sformatf("record %0d went to engine %0d during its BIST",
                                       candidate_record[serial], engine));
        end
    endtask

    task automatic run_bist();
        logic [97:0] status;
        logic [7:0]  used;
        real         busy_ns;
        real         first_start_ns;
        real         first_seen_ns [ENGINES];
        real         start_ns;
        int          next;
        int          phase_start;
        int          waited;

        load_vectors("top_random.hex", record_limit(0));

        // TAP basics
        tap_enter_idle();
        check_idcode(1'b0, "after the power-on TAP reset");
        check_idcode(1'b1, "loaded");
        check_dr_length(IR_IDCODE, 32);
        check_dr_length(IR_BIST_CTRL, 9);
        check_dr_length(IR_BIST_STATUS, 98);
        for (int code = 0; code < 16; code++)
            if (code != IR_IDCODE && code != IR_BIST_CTRL && code != IR_BIST_STATUS)
                check_bypass(4'(code));

        // Both backgrounds on every engine
        for (int mode = 0; mode < 2; mode++) begin
            bist_write_ctrl(8'hFF, 1'(mode));
            start_ns = tap_update_ns;
            repeat (200)
                @(posedge core_clk);
            apb_check(ADDR_STATUS, 32'h0000_FF00, 32'h0000_FF00);
            bist_wait_done(40, status, busy_ns);
            if (busy_ns <= start_ns)
                report_error("BIST reported done at its first poll");
            if (status[1] !== 1'b0)
                report_error($sformatf("BIST mode %0d aborted", mode));
            repeat (20)
                @(posedge core_clk);
            apb_check(ADDR_STATUS, 32'd0, 32'h0000_FF00);
        end

        // A zero mask starts nothing and keeps the status
        bist_write_ctrl(8'h00, 1'b0);
        repeat (200)
            @(posedge core_clk);
        apb_check(ADDR_STATUS, 32'd0, 32'h0000_FF00);
        bist_read_status(status);
        if (status !== 98'd1)
            report_error($sformatf("BIST status %h after an Update-DR with a zero mask", status));

        // BIST under traffic, then a second run on the other engines
        next        = 0;
        phase_start = candidate_count;
        start_stream(next, 40);
        waited = 0;
        while (results_received < 8 && waited < 40000) begin
            @(posedge core_clk);
            waited++;
        end
        bist_run_under_traffic(8'h0F, 1'b0, status, first_start_ns, busy_ns);
        if (status[1] !== 1'b0)
            report_error("BIST under traffic aborted");
        first_seen_ns = bist_seen_ns;
        bist_run_under_traffic(8'hF0, 1'b1, status, start_ns, busy_ns);
        if (busy_ns <= start_ns)
            report_error("second BIST run read done at its first poll");
        if (status[1] !== 1'b0)
            report_error("second BIST run aborted");
        wait_stream(400000);
        wait_drain(40000);
        check_bist_engines(phase_start, candidate_count, 8'h0F, first_start_ns, first_seen_ns);
        check_bist_engines(phase_start, candidate_count, 8'hF0, start_ns, bist_seen_ns);
        next += 40;

        // Core reset during a run
        bist_write_ctrl(8'hFF, 1'b0);
        repeat (400)
            @(posedge core_clk);
        core_reset_pulse(16);
        bist_wait_done(40, status, busy_ns);
        if (status[1] !== 1'b1)
            report_error("core reset during BIST did not report abort");
        apb_check(ADDR_STATUS, 32'd0, 32'h0000_FF00);

        // Start issued during a core reset
        @(negedge core_clk);
        rst_n <= 1'b0;
        bist_write_ctrl(8'hFF, 1'b1);
        #(2.0 * TCK_PERIOD);
        @(negedge core_clk);
        rst_n <= 1'b1;
        clear_outstanding();
        bist_wait_done(40, status, busy_ns);
        if (status[1] !== 1'b1)
            report_error("BIST started during a core reset did not report abort");
        repeat (200)
            @(posedge core_clk);
        apb_check(ADDR_STATUS, 32'd0, 32'h0000_FF00);

        // TAP reset clears the status copy
        tap_reset_by_tms();
        bist_read_status(status);
        if (status !== 98'd0)
            report_error($sformatf("BIST status %h after a TAP reset", status));

        // TAP reset during a run
        bist_write_ctrl(8'hFF, 1'b1);
        repeat (400)
            @(posedge core_clk);
        trst_n = 1'b0;
        #(17.9);
        trst_n = 1'b1;
        bist_ctrl_known = 1'b0;
        repeat (100)
            @(posedge core_clk);
        apb_check(ADDR_STATUS, 32'd0, 32'h0000_FF00);
        tap_enter_idle();
        bist_read_status(status);
        if (status[0] === 1'b1 && status[1] !== 1'b1)
            report_error("a run cut by a TAP reset reported a pass");
        if (status[97:2] !== 96'd0)
            report_error($sformatf("BIST fail flags %h after a TAP reset", status[97:2]));

        // Decoding after BIST
        phase_start = candidate_count;
        start_stream(next, 24);
        wait_stream(400000);
        wait_drain(40000);
        used = engines_used(phase_start, candidate_count);
        if (used !== 8'hFF)
            report_error($sformatf("after BIST only engines %b decoded", used));
        final_quiet(300);
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Memory BIST with planted macro faults
    // ------------------------------------------------------------------------

    // Fail flags that March C- must raise in one engine for the faults that
    // the macro models' plusargs plant in every copy of a macro. Flag 0 is the
    // soft buffer, flags 1 to 8 the metric banks and 9 to 11 the survivor
    // macros. The soft buffer's bridge ANDs bits 30 and 31 of word 255, which
    // the solid background of mode 0 always writes equal, so only the
    // checkerboard of mode 1 can see it. Each coupling fault sets a bit of the
    // last word when the same bit of word 1 is cleared, after the last word
    // was written with 0 in that bit by the descending r1 w0 element in both
    // backgrounds, so the final r0 reads it in either mode.
    function automatic logic [11:0] planted_flags(input bit mode);
        logic [11:0] flags;
        flags = '0;
        if ($test$plusargs("fault_fakeram7_256x32_bridge") && mode)
            flags[0] = 1'b1;
        if ($test$plusargs("fault_fakeregfile_32x46_couple"))
            flags[8:1] = '1;
        if ($test$plusargs("fault_fakeram_256x128_couple"))
            flags[11:9] = '1;
        return flags;
    endfunction

    function automatic logic [95:0] expected_fail_flags(input logic [7:0] mask, input bit mode);
        logic [95:0] flags;
        flags = '0;
        for (int engine = 0; engine < ENGINES; engine++)
            if (mask[engine])
                flags[12 * engine +: 12] = planted_flags(mode);
        return flags;
    endfunction

    task automatic bist_expect(input logic [7:0] mask, input bit mode);
        logic [97:0] status;
        logic [95:0] expected;
        real         busy_ns;

        bist_write_ctrl(mask, mode);
        bist_poll_done(40, status, busy_ns);
        if (status[1] !== 1'b0)
            report_error($sformatf("BIST mask %b mode %0d aborted", mask, mode));
        expected = expected_fail_flags(mask, mode);
        for (int engine = 0; engine < ENGINES; engine++) begin
            if (status[2 + 12 * engine +: 12] !== expected[12 * engine +: 12])
                report_error($sformatf("BIST mask %b mode %0d: engine %0d flags %b, expected %b", mask, mode, engine,
                                       status[2 + 12 * engine +: 12], expected[12 * engine +: 12]));
            else if (expected[12 * engine +: 12] !== 12'd0)
                $display("[%0.3f ns] BIST mask %b mode %0d: engine %0d flags %b as planted", $realtime, mask, mode,
                         engine, status[2 + 12 * engine +: 12]);
        end
    endtask

    // Every engine in both backgrounds, then one engine alone, whose start
    // must also clear the flags of the previous run.
    task automatic run_bist_faults();
        int          engine;
        logic [95:0] planted;

        if (!$value$plusargs("bist_engine=%d", engine))
            engine = 5;
        planted = expected_fail_flags(8'hFF, 1'b0) | expected_fail_flags(8'hFF, 1'b1);
        if (planted == 96'd0)
            report_error("bist_faults: no macro fault is planted");

        tap_enter_idle();
        check_idcode(1'b1, "loaded");
        for (int mode = 0; mode < 2; mode++)
            bist_expect(8'hFF, 1'(mode));
        bist_expect(8'(1 << engine), 1'b1);
        bist_expect(8'(1 << engine), 1'b0);
        final_quiet(300);
        check_counters();
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        int seed;

        llr_valid      = 1'b0;
        llr_data       = '0;
        llr_desc       = '0;
        llr_last       = 1'b0;
        res_ready      = 1'b1;
        psel           = 1'b0;
        penable        = 1'b0;
        pwrite         = 1'b0;
        paddr          = '0;
        pwdata         = '0;
        pstrb          = '0;
        pprot          = '0;
        tms            = 1'b1;
        tdi            = 1'b0;
        scan_en        = 1'b0;
        scan_in        = '0;
        for (int engine = 0; engine < ENGINES; engine++) begin
            engine_last_serial[engine] = -1;
            bist_seen_ns[engine]       = 0.0;
        end
        for (int serial = 0; serial < MAX_CANDIDATES; serial++) begin
            candidate_done[serial]   = 1'b0;
            candidate_engine[serial] = -1;
        end
        clear_outstanding();

        void'($value$plusargs("test=%s", test_name));
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));

        // Watchdogs at about four times the run at P = 8
        case (test_name)
            "smoke":        watchdog_ns = 50000.0;
            "errors":       watchdog_ns = 50000.0;
            "k24":          watchdog_ns = 50000.0;
            "apb":          watchdog_ns = 120000.0;
            "resets":       watchdog_ns = 150000.0;
            "backpressure": watchdog_ns = 150000.0;
            "lists":        watchdog_ns = 100000.0;
            "workload":     watchdog_ns = 200000.0;
            "random":       watchdog_ns = 200000.0;
            "burst":        watchdog_ns = 250000.0;
            default:        watchdog_ns = 300000.0;
        endcase

        power_on_reset();

        case (test_name)
            "smoke":        run_smoke();
            "workload":     run_workload();
            "burst":        run_burst();
            "random":       run_random();
            "errors":       run_errors();
            "k24":          run_k24();
            "resets":       run_resets();
            "apb":          run_apb();
            "bist":         run_bist();
            "bist_faults":  run_bist_faults();
            "backpressure": run_backpressure();
            "lists":        run_lists();
            default:        report_error($sformatf("unknown test %s", test_name));
        endcase

        finish_bench();
    end

endmodule
