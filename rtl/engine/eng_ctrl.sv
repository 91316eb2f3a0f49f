// ============================================================================
// eng_ctrl.sv: engine candidate sequencer and phase control
// ============================================================================

module eng_ctrl (
    input  logic         clk,
    input  logic         rst,

    input  logic         ld_word_valid,
    input  logic [31:0]  ld_word,
    input  logic         ld_word_last,
    output logic         ld_ready,

    output logic         push,
    output logic [7:0]   push_addr,
    output logic [29:0]  push_data,
    output logic         push_last,
    input  logic [2:0]   queue_count,
    input  logic         load_done,

    output logic         fetch_start,
    output logic         fetch_half,
    output logic [6:0]   fetch_k,
    output logic [6:0]   fetch_first_step,
    output logic [7:0]   fetch_steps,
    output logic [2:0]   shift,

    output logic         pass_start,
    output logic         pass_list,
    output logic [6:0]   pass_k,
    output logic [6:0]   pass_first_step,
    output logic [5:0]   pass_start_state,
    input  logic         best_valid,
    input  logic [5:0]   best_state,
    input  logic         list_valid,
    input  logic [39:0]  list_metric,

    output logic         startsel_start,
    output logic [6:0]   startsel_k,
    output logic [5:0]   startsel_best_state,
    input  logic         startsel_done,
    input  logic [6:0]   startsel_step,
    input  logic [5:0]   startsel_state,

    output logic         traceback_start,
    output logic [6:0]   traceback_k,
    output logic [6:0]   traceback_step,
    output logic [5:0]   traceback_state,
    input  logic         traceback_done,

    output logic         crc_start,
    output logic [6:0]   crc_k,
    output logic [15:0]  crc_mask,
    output logic [5:0]   crc_tag,
    output logic [39:0]  crc_list_metric,
    input  logic         result_valid,
    input  logic [95:0]  result_data,
    output logic         result_ready,

    output logic         res_valid,
    input  logic         res_ready,
    output logic [95:0]  res_data,

    input  logic         bist_request,
    input  logic         bist_request_mode,
    input  logic         bist_request_abort,
    output logic         mbist_start,
    output logic         mbist_mode,
    output logic         mbist_abort,
    input  logic         mbist_busy,
    input  logic         mbist_done,
    input  logic [11:0]  mbist_fail,
    output logic         bist_busy,
    output logic         bist_done,
    output logic [11:0]  bist_fail,

    output logic         backend_active,
    output logic         bist_active
);

    // ------------------------------------------------------------------------
    // Candidate slots
    // ------------------------------------------------------------------------

    // Halves are loaded, decoded and released strictly in turn
    logic [1:0]  half_busy;
    logic [1:0]  half_loaded;
    logic [15:0] half_mask [2];
    logic [6:0]  half_k [2];
    logic [2:0]  half_shift [2];
    logic [5:0]  half_tag [2];
    logic [6:0]  half_step [2];
    logic [5:0]  half_state [2];
    logic [39:0] half_metric [2];

    logic        load_pointer;
    logic        done_pointer;
    logic        decode_pointer;
    logic        trace_pointer;
    logic        release_pointer;
    logic        release_half;

    // ------------------------------------------------------------------------
    // Load
    // ------------------------------------------------------------------------

    logic       expect_descriptor;
    logic [6:0] remaining;
    logic       load_half;
    logic [6:0] load_index;
    logic       take_descriptor;

    assign take_descriptor = ld_word_valid && expect_descriptor;
    assign push            = ld_word_valid && !expect_descriptor;
    assign push_addr       = {load_half, load_index};
    assign push_data       = ld_word[29:0];
    assign push_last       = ld_word_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            expect_descriptor <= 1'b1;
            load_pointer      <= 1'b0;
        end else if (take_descriptor) begin
            expect_descriptor <= 1'b0;
            load_pointer      <= !load_pointer;
        end else if (push && ld_word_last) begin
            expect_descriptor <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (take_descriptor) begin
            load_half  <= load_pointer;
            remaining  <= ld_word[22:16];
            load_index <= 7'd0;
        end else if (push) begin
            remaining  <= remaining - 7'd1;
            load_index <= load_index + 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (take_descriptor) begin
            half_mask[load_pointer]  <= ld_word[15:0];
            half_k[load_pointer]     <= ld_word[22:16];
            half_shift[load_pointer] <= ld_word[25:23];
            half_tag[load_pointer]   <= ld_word[31:26];
        end
    end

    // Ready is registered, so it looks two words ahead: a descriptor is only
    // let in when a half is free for it and no BIST waits.
    logic       bist_pending;
    logic       bist_running;
    logic       next_expect;
    logic [6:0] next_remaining;
    logic       next_pointer;
    logic       descriptor_ok;
    logic [3:0] queue_need;
    logic       ready_next;

    assign next_expect    = ld_word_valid ? (expect_descriptor ? 1'b0 : ld_word_last) : expect_descriptor;
    assign next_remaining = take_descriptor ? ld_word[22:16] : remaining - 7'(push);
    assign next_pointer   = take_descriptor ? !load_pointer : load_pointer;
    assign descriptor_ok  = !half_busy[next_pointer] && !bist_pending && !bist_running;
    assign queue_need     = {1'b0, queue_count} + 4'(push) + 4'(ld_ready) + 4'd1;

    always_comb begin
        if (next_expect) begin
            ready_next = descriptor_ok;
        end else if (next_remaining == 7'd1) begin
            ready_next = !ld_ready || descriptor_ok;
        end else begin
            ready_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ld_ready <= 1'b0;
        end else begin
            ld_ready <= ready_next && (queue_need <= 4'd4);
        end
    end

    // ------------------------------------------------------------------------
    // Half state
    // ------------------------------------------------------------------------

    logic clear_decoded;

    always_ff @(posedge clk) begin
        if (rst) begin
            half_busy       <= 2'b00;
            half_loaded     <= 2'b00;
            done_pointer    <= 1'b0;
            release_pointer <= 1'b0;
        end else begin
            if (take_descriptor) begin
                half_busy[load_pointer] <= 1'b1;
            end
            if (release_half) begin
                half_busy[release_pointer] <= 1'b0;
                release_pointer            <= !release_pointer;
            end
            if (load_done) begin
                half_loaded[done_pointer] <= 1'b1;
                done_pointer              <= !done_pointer;
            end
            if (clear_decoded) begin
                half_loaded[decode_pointer] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // ACS array phases
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        ARRAY_IDLE,
        ARRAY_FIRST,
        ARRAY_START,
        ARRAY_WAIT,
        ARRAY_LIST
    } array_state_t;

    array_state_t array_state;
    logic         list_rows_busy;
    logic         trace_pending [2];
    logic         begin_first;
    logic         begin_list;

    assign begin_first   = (array_state == ARRAY_IDLE) && half_loaded[decode_pointer] && !bist_running;
    assign begin_list    = (array_state == ARRAY_WAIT) && !list_rows_busy;
    assign clear_decoded = (array_state == ARRAY_LIST) && list_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            array_state    <= ARRAY_IDLE;
            decode_pointer <= 1'b0;
        end else begin
            case (array_state)
                ARRAY_IDLE: begin
                    if (begin_first) begin
                        array_state <= ARRAY_FIRST;
                    end
                end
                ARRAY_FIRST: begin
                    if (best_valid) begin
                        array_state <= ARRAY_START;
                    end
                end
                ARRAY_START: begin
                    if (startsel_done) begin
                        array_state <= ARRAY_WAIT;
                    end
                end
                ARRAY_WAIT: begin
                    if (begin_list) begin
                        array_state <= ARRAY_LIST;
                    end
                end
                ARRAY_LIST: begin
                    if (list_valid) begin
                        array_state    <= ARRAY_IDLE;
                        decode_pointer <= !decode_pointer;
                    end
                end
                default: begin
                    array_state <= ARRAY_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (array_state == ARRAY_START && startsel_done) begin
            half_step[decode_pointer]  <= startsel_step;
            half_state[decode_pointer] <= startsel_state;
        end
        if (clear_decoded) begin
            half_metric[decode_pointer] <= list_metric;
        end
    end

    // Pass and fetch starts, registered
    always_ff @(posedge clk) begin
        if (rst) begin
            pass_start     <= 1'b0;
            fetch_start    <= 1'b0;
            startsel_start <= 1'b0;
        end else begin
            pass_start     <= begin_first || begin_list;
            fetch_start    <= begin_first || begin_list;
            startsel_start <= (array_state == ARRAY_FIRST) && best_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (begin_first || begin_list) begin
            pass_list        <= begin_list;
            pass_k           <= half_k[decode_pointer];
            pass_first_step  <= begin_list ? half_step[decode_pointer] : 7'd0;
            pass_start_state <= half_state[decode_pointer];
            fetch_half       <= decode_pointer;
            fetch_k          <= half_k[decode_pointer];
            fetch_first_step <= begin_list ? half_step[decode_pointer] : 7'd0;
            fetch_steps      <= begin_list ? {1'b0, half_k[decode_pointer]} : {half_k[decode_pointer], 1'b0};
            shift            <= half_shift[decode_pointer];
        end
        if ((array_state == ARRAY_FIRST) && best_valid) begin
            startsel_k          <= half_k[decode_pointer];
            startsel_best_state <= best_state;
        end
    end


    // ------------------------------------------------------------------------
    // Traceback, CRC and result
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        BACK_IDLE,
        BACK_TRACE,
        BACK_CHECK
    } back_state_t;

    back_state_t back_state;
    logic        begin_trace;
    logic        result_move;

    assign begin_trace = (back_state == BACK_IDLE) && trace_pending[trace_pointer];
    assign result_move = result_valid && result_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            back_state       <= BACK_IDLE;
            trace_pointer    <= 1'b0;
            trace_pending[0] <= 1'b0;
            trace_pending[1] <= 1'b0;
            list_rows_busy   <= 1'b0;
        end else begin
            if (clear_decoded) begin
                trace_pending[decode_pointer] <= 1'b1;
            end
            if (begin_list) begin
                list_rows_busy <= 1'b1;
            end else if (back_state == BACK_TRACE && traceback_done) begin
                list_rows_busy <= 1'b0;
            end
            case (back_state)
                BACK_IDLE: begin
                    if (begin_trace) begin
                        back_state <= BACK_TRACE;
                    end
                end
                BACK_TRACE: begin
                    if (traceback_done) begin
                        back_state <= BACK_CHECK;
                    end
                end
                BACK_CHECK: begin
                    if (result_move) begin
                        back_state                   <= BACK_IDLE;
                        trace_pending[trace_pointer] <= 1'b0;
                        trace_pointer                <= !trace_pointer;
                    end
                end
                default: begin
                    back_state <= BACK_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            traceback_start <= 1'b0;
            crc_start       <= 1'b0;
        end else begin
            traceback_start <= begin_trace;
            crc_start       <= (back_state == BACK_TRACE) && traceback_done;
        end
    end

    always_ff @(posedge clk) begin
        if (begin_trace) begin
            traceback_k     <= half_k[trace_pointer];
            traceback_step  <= half_step[trace_pointer];
            traceback_state <= half_state[trace_pointer];
        end
        if ((back_state == BACK_TRACE) && traceback_done) begin
            crc_k           <= half_k[trace_pointer];
            crc_mask        <= half_mask[trace_pointer];
            crc_tag         <= half_tag[trace_pointer];
            crc_list_metric <= half_metric[trace_pointer];
        end
    end

    // Result register, freed by res_ready alone so the pin sees one gate
    assign result_ready = !res_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            res_valid    <= 1'b0;
            release_half <= 1'b0;
        end else begin
            res_valid    <= res_valid ? !res_ready : result_valid;
            release_half <= res_valid && res_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (!res_valid) begin
            res_data <= result_data;
        end
    end

    // Traceback and CRC clock, kept running a few cycles past the result
    logic [1:0] backend_tail;

    always_ff @(posedge clk) begin
        if (rst) begin
            backend_tail <= 2'd0;
        end else if (back_state != BACK_IDLE || begin_trace) begin
            backend_tail <= 2'd3;
        end else if (backend_tail != 2'd0) begin
            backend_tail <= backend_tail - 2'd1;
        end
    end

    assign backend_active = begin_trace || traceback_start || (back_state != BACK_IDLE) || (backend_tail != 2'd0);

    // ------------------------------------------------------------------------
    // BIST
    // ------------------------------------------------------------------------

    // A request waits until both halves are released and no word can arrive
    logic begin_bist;
    logic drop_request;

    assign begin_bist   = bist_pending && !bist_request_abort && (half_busy == 2'b00)
                          && !ld_ready && !ld_word_valid && (queue_count == 3'd0);
    assign drop_request = bist_pending && bist_request_abort;

    always_ff @(posedge clk) begin
        if (rst) begin
            bist_pending <= 1'b0;
            bist_running <= 1'b0;
            mbist_start  <= 1'b0;
        end else begin
            if (bist_request && !bist_pending && !bist_running) begin
                bist_pending <= 1'b1;
            end else if (begin_bist || drop_request) begin
                bist_pending <= 1'b0;
            end
            if (begin_bist) begin
                bist_running <= 1'b1;
            end else if (mbist_done) begin
                bist_running <= 1'b0;
            end
            mbist_start <= begin_bist;
        end
    end

    always_ff @(posedge clk) begin
        if (bist_request && !bist_pending && !bist_running) begin
            mbist_mode <= bist_request_mode;
        end
    end

    assign mbist_abort = bist_request_abort;

    logic [1:0] bist_tail;

    always_ff @(posedge clk) begin
        if (rst) begin
            bist_tail <= 2'd0;
        end else if (bist_running || begin_bist) begin
            bist_tail <= 2'd3;
        end else if (bist_tail != 2'd0) begin
            bist_tail <= bist_tail - 2'd1;
        end
    end

    assign bist_active = begin_bist || mbist_start || bist_running || (bist_tail != 2'd0);

    // Status ports
    always_ff @(posedge clk) begin
        if (rst) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 12'd0;
        end else begin
            bist_busy <= bist_pending || bist_running || mbist_busy;
            bist_done <= (bist_running && mbist_done) || drop_request;
            bist_fail <= mbist_fail;
        end
    end

endmodule
