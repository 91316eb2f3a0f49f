// ============================================================================
// eng_issue.sv: trellis slot issue and pipeline control
// ============================================================================

module eng_issue #(
    parameter int LIST_ACS  = 8,
    parameter int UNIT_BITS = $clog2(LIST_ACS)
) (
    input  logic                    clk,
    input  logic                    rst,

    input  logic                    pass_start,
    input  logic                    pass_list,
    input  logic [6:0]              pass_k,
    input  logic [6:0]              pass_first_step,
    input  logic [5:0]              pass_start_state,
    output logic                    pipe_active,

    input  logic                    bm_ready,
    output logic                    bm_pop,

    output logic [7:0]              bank_ren,
    output logic [8*5-1:0]          bank_raddr,
    output logic [7:0]              bank_wen,
    output logic [8*5-1:0]          bank_waddr,
    output logic [8*UNIT_BITS-1:0]  write_select,

    output logic [LIST_ACS*3-1:0]   read_select,
    output logic                    inject,
    output logic [LIST_ACS-1:0]     inject_valid,

    output logic                    acs_valid,
    output logic                    acs_single,
    output logic [LIST_ACS*6-1:0]   acs_code,

    output logic                    out_valid,
    output logic                    out_list,
    output logic                    out_store,
    output logic                    out_last,
    output logic [6:0]              out_step,
    output logic [2:0]              out_slot,
    output logic                    out_half,
    output logic [LIST_ACS*6-1:0]   out_state
);

    import lvd_engine_pkg::*;

    localparam int STEP_CYCLES = 64 / LIST_ACS;

    // ------------------------------------------------------------------------
    // Step and slot counters
    // ------------------------------------------------------------------------

    logic       active;
    logic       list_mode;
    logic [6:0] k;
    logic [5:0] start_state;
    logic [7:0] step_count;
    logic [7:0] last_count;
    logic [6:0] step;
    logic [3:0] cycle;
    logic       pass_id;

    logic       issue;
    logic       step_end;
    logic [2:0] issue_slot;
    logic       issue_half;

    // A step starts only when its branch metrics are queued
    assign issue      = active && (cycle != 4'd0 || bm_ready);
    assign step_end   = (cycle == 4'(STEP_CYCLES - 1));
    assign issue_slot = (LIST_ACS == 8) ? cycle[2:0] : cycle[3:1];
    assign issue_half = (LIST_ACS == 8) ? 1'b0 : cycle[0];

    always_ff @(posedge clk) begin
        if (rst) begin
            active  <= 1'b0;
            pass_id <= 1'b0;
        end else if (pass_start) begin
            active  <= 1'b1;
            pass_id <= !pass_id;
        end else if (issue && step_end && step_count == last_count) begin
            active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cycle <= 4'd0;
        end else if (pass_start) begin
            cycle <= 4'd0;
        end else if (issue) begin
            cycle <= step_end ? 4'd0 : cycle + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (pass_start) begin
            list_mode   <= pass_list;
            k           <= pass_k;
            start_state <= pass_start_state;
            step_count  <= 8'd0;
            last_count  <= pass_list ? {1'b0, pass_k} - 8'd1 : {pass_k, 1'b0} - 8'd1;
            step        <= pass_first_step;
        end else if (issue && step_end) begin
            step_count <= step_count + 8'd1;
            step       <= (step == k - 7'd1) ? 7'd0 : step + 7'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Issue stage: bank read
    // ------------------------------------------------------------------------

    // A group is read from the banks at the edge that ends this stage and
    // written back five edges later
    logic       s0_valid;
    logic       s0_list;
    logic       s0_first;
    logic       s0_last;
    logic       s0_store;
    logic [7:0] s0_count;
    logic [6:0] s0_step;
    logic [2:0] s0_slot;
    logic       s0_half;
    logic       s0_pass;

    always_ff @(posedge clk) begin
        if (rst) begin
            s0_valid <= 1'b0;
        end else begin
            s0_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        s0_list  <= list_mode;
        s0_first <= (step_count == 8'd0);
        s0_last  <= (step_count == last_count);
        s0_store <= list_mode || (step_count > {1'b0, k} - 8'd1);
        s0_count <= step_count;
        s0_step  <= step;
        s0_slot  <= issue_slot;
        s0_half  <= issue_half;
        s0_pass  <= pass_id;
    end

    // Read ports, idle in the first step of a pass. The buffer follows the
    // step count of the pass, not the trellis step, because an odd K would
    // break the alternation where the list pass wraps from step K-1 to 0.
    logic [7:0]     ren_next;
    logic [8*5-1:0] raddr_next;

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            logic upper_input;
            upper_input = RD_INPUT[issue_slot][bank][2];
            ren_next[bank]          = issue && (step_count != 8'd0) && (LIST_ACS == 8 || upper_input == issue_half);
            raddr_next[5*bank +: 5] = {1'b0, step_count[0], RD_WORD[issue_slot][bank]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_ren <= 8'd0;
        end else begin
            bank_ren <= ren_next;
        end
    end

    always_ff @(posedge clk) begin
        bank_raddr <= raddr_next;
    end

    assign bm_pop = s0_valid && s0_slot == 3'd0 && !s0_half;

    // ------------------------------------------------------------------------
    // Shuffle and ACS controls
    // ------------------------------------------------------------------------

    logic [LIST_ACS*3-1:0] read_select_next;
    logic [LIST_ACS-1:0]   inject_valid_next;
    logic [LIST_ACS*6-1:0] code_next;

    always_comb begin
        for (int local_input = 0; local_input < LIST_ACS; local_input++) begin
            logic [2:0] slot_input;
            logic [4:0] lower_state;
            logic [5:0] read_state;
            slot_input  = (LIST_ACS == 8) ? 3'(local_input) : {s0_half, 2'(local_input)};
            lower_state = WR_STATE[s0_slot][{slot_input[2:1], 1'b0}][4:0];
            read_state  = {lower_state, slot_input[0]};
            read_select_next[3*local_input +: 3] = RD_BANK[s0_slot][slot_input];
            inject_valid_next[local_input]       = !s0_list || (read_state == start_state);
            code_next[6*local_input +: 3]        = BRANCH_CODE[s0_slot][{slot_input, 1'b0}];
            code_next[6*local_input + 3 +: 3]    = BRANCH_CODE[s0_slot][{slot_input, 1'b1}];
        end
    end

    logic       s1_valid;
    logic       s1_list;
    logic       s1_last;
    logic       s1_store;
    logic       s1_buffer;
    logic [6:0] s1_step;
    logic [2:0] s1_slot;
    logic       s1_half;

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= s0_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1_list      <= s0_list;
        s1_last      <= s0_last;
        s1_store     <= s0_store;
        s1_buffer    <= s0_count[0];
        s1_step      <= s0_step;
        s1_slot      <= s0_slot;
        s1_half      <= s0_half;
        read_select  <= read_select_next;
        inject       <= s0_first;
        inject_valid <= inject_valid_next;
        acs_single   <= !s0_list;
        acs_code     <= code_next;
    end

    assign acs_valid = s1_valid;

    // ------------------------------------------------------------------------
    // Delay to the write stage
    // ------------------------------------------------------------------------

    localparam int META_BITS = 15;

    logic [META_BITS-1:0] meta [4];
    logic [3:0]           meta_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            meta_valid <= 4'd0;
        end else begin
            meta_valid <= {meta_valid[2:0], s1_valid};
        end
    end

    always_ff @(posedge clk) begin
        meta[0] <= {s1_list, s1_last, s1_store, s1_step, s1_buffer, s1_slot, s1_half};
        meta[1] <= meta[0];
        meta[2] <= meta[1];
        meta[3] <= meta[2];
    end

    logic       s3_buffer;
    logic [2:0] s3_slot;
    logic       s3_half;

    assign {s3_buffer, s3_slot, s3_half} = meta[2][4:0];

    // Write ports, taken from the stage before the write edge
    logic [7:0]     wen_next;
    logic [8*5-1:0] waddr_next;
    logic [8*UNIT_BITS-1:0] wsel_next;

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            logic [2:0] slot_unit;
            slot_unit = WR_UNIT[s3_slot][bank];
            wen_next[bank]          = meta_valid[2] && (LIST_ACS == 8 || slot_unit[2] == s3_half);
            waddr_next[5*bank +: 5] = {1'b0, !s3_buffer, WR_WORD[s3_slot][bank]};
            wsel_next[UNIT_BITS*bank +: UNIT_BITS] = slot_unit[UNIT_BITS-1:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_wen <= 8'd0;
        end else begin
            bank_wen <= wen_next;
        end
    end

    always_ff @(posedge clk) begin
        bank_waddr   <= waddr_next;
        write_select <= wsel_next;
    end

    // Outputs aligned with the ACS results
    assign out_valid                                    = meta_valid[3];
    assign {out_list, out_last, out_store, out_step}    = meta[3][14:5];
    assign {out_slot, out_half}                         = meta[3][3:0];

    always_comb begin
        for (int unit = 0; unit < LIST_ACS; unit++) begin
            logic [2:0] slot_unit;
            slot_unit = (LIST_ACS == 8) ? 3'(unit) : {out_half, 2'(unit)};
            out_state[6*unit +: 6] = WR_STATE[out_slot][slot_unit];
        end
    end

    assign pipe_active = active || s0_valid || s1_valid || (meta_valid != 4'd0);

    // ------------------------------------------------------------------------
    // Six-cycle bank reuse
    // ------------------------------------------------------------------------

    // A state read at this edge must not be written by a group of the
    // previous step issued in the last five cycles
    function automatic logic [63:0] read_states(input logic [2:0] slot, input logic half);
        logic [63:0] states;
        states = '0;
        for (int slot_input = 0; slot_input < 8; slot_input++) begin
            logic [4:0] lower_state;
            lower_state = WR_STATE[slot][2*(slot_input/2)][4:0];
            if (LIST_ACS == 8 || (slot_input / 4) == int'(half)) begin
                states[{lower_state, 1'(slot_input % 2)}] = 1'b1;
            end
        end
        return states;
    endfunction

    function automatic logic [63:0] written_states(input logic [2:0] slot, input logic half);
        logic [63:0] states;
        states = '0;
        for (int slot_unit = 0; slot_unit < 8; slot_unit++) begin
            if (LIST_ACS == 8 || (slot_unit / 4) == int'(half)) begin
                states[WR_STATE[slot][slot_unit]] = 1'b1;
            end
        end
        return states;
    endfunction

    logic [4:0]  history_valid;
    logic [63:0] history_states [5];
    logic [7:0]  history_count [5];
    logic [4:0]  history_pass;

    always @(posedge clk) begin
        if (rst) begin
            history_valid <= 5'd0;
        end else begin
            history_valid <= {history_valid[3:0], s0_valid};
        end
        history_states[0] <= written_states(s0_slot, s0_half);
        history_count[0]  <= s0_count;
        history_pass      <= {history_pass[3:0], s0_pass};
        for (int entry = 1; entry < 5; entry++) begin
            history_states[entry] <= history_states[entry-1];
            history_count[entry]  <= history_count[entry-1];
        end
    end

    // Checks start once reset has been held for four cycles, because the
    // pipeline holds arbitrary values from power-up until it is flushed.
    bit [2:0] reset_run = 3'd0;

    always @(posedge clk) begin
        if (!rst) begin
            if (reset_run != 3'd4) begin
                reset_run <= 3'd0;
            end
        end else if (reset_run != 3'd4) begin
            reset_run <= reset_run + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (reset_run == 3'd4 && !rst && s0_valid && !s0_first) begin
            for (int entry = 0; entry < 5; entry++) begin
                assert (!(history_valid[entry]
                          && history_pass[entry] == s0_pass
                          && history_count[entry] + 8'd1 == s0_count
                          && (history_states[entry] & read_states(s0_slot, s0_half)) != 64'd0))
                    else $error("eng_issue: state read %0d cycles after its write was issued", entry + 1);
            end
        end
    end

endmodule
