// ============================================================================
// eng_acs.sv: list add-compare-select unit
// ============================================================================

module eng_acs (
    input  logic        clk,
    input  logic        rst,

    input  logic        in_valid,
    input  logic        in_single,
    input  logic [47:0] branch_metrics,
    input  logic [2:0]  code_a,
    input  logic [2:0]  code_b,

    input  logic [45:0] list_a,
    input  logic [45:0] list_b,

    output logic [45:0] list_out,
    output logic [11:0] decision
);

    import lvd_engine_pkg::*;

    typedef struct packed {
        logic [9:0] metric;
        logic       valid;
        logic       x;
        logic [1:0] rank;
    } entry_t;

    // Total order of the merge: valid first, then metric modulo 1024, then
    // the key (x, r). Invalid entries are ordered by key alone.
    function automatic logic ranks_before(input entry_t p, input entry_t q);
        if (p.valid != q.valid) begin
            return p.valid;
        end else if (!p.valid || p.metric == q.metric) begin
            return {p.x, p.rank} < {q.x, q.rank};
        end else begin
            return (p.metric - q.metric) > 10'd511;
        end
    endfunction

    function automatic logic spread_ok(input logic [9:0] difference);
        return ($signed(difference) <= 10'sd405) && ($signed(difference) >= -10'sd405);
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: branch metric select
    // ------------------------------------------------------------------------

    logic       valid_1;
    logic       single_1;
    logic [5:0] bm_a_1;
    logic [5:0] bm_b_1;
    logic [9:0] bm_diff_1;

    logic [5:0] bm_a_next;
    logic [5:0] bm_b_next;

    assign bm_a_next = branch_metrics[6*code_a +: 6];
    assign bm_b_next = branch_metrics[6*code_b +: 6];

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        single_1  <= in_single;
        bm_a_1    <= bm_a_next;
        bm_b_1    <= bm_b_next;
        bm_diff_1 <= {4'd0, bm_b_next} - {4'd0, bm_a_next};
    end

    // ------------------------------------------------------------------------
    // Stage 2: branch metric add and first compare level
    // ------------------------------------------------------------------------

    // In single mode only rank 0 of each predecessor takes part
    logic [3:0] valid_a;
    logic [3:0] valid_b;

    assign valid_a = single_1 ? {3'b000, list_a[VALID_BASE]} : list_a[VALID_BASE +: 4];
    assign valid_b = single_1 ? {3'b000, list_b[VALID_BASE]} : list_b[VALID_BASE +: 4];

    // Entry i of A meets entry 3-i of B, which gives a bitonic sequence
    // holding the best four of eight. The sums and the compare are
    // registered apart, so that the adders do not wait for the compare.
    logic [9:0] sum_a_next [4];
    logic [9:0] sum_b_next [4];
    logic [9:0] level1_diff [4];
    logic [3:0] take_b_next;
    logic [9:0] margin_diff_next;

    for (genvar i = 0; i < 4; i++) begin : g_level1
        logic [9:0] metric_a;
        logic [9:0] metric_b;

        assign metric_a      = list_a[10*i +: 10];
        assign metric_b      = list_b[10*(3-i) +: 10];
        assign sum_a_next[i] = metric_a + {4'd0, bm_a_1};
        assign sum_b_next[i] = list_b[10*i +: 10] + {4'd0, bm_b_1};

        // B wins only when strictly better, because x = 0 breaks ties
        assign level1_diff[i] = metric_b - metric_a + bm_diff_1;
        assign take_b_next[i] = valid_b[3-i] && (!valid_a[i] || level1_diff[i][9]);
    end

    assign margin_diff_next = list_a[9:0] - list_b[9:0] - bm_diff_1;

    logic       valid_2;
    logic       single_2;
    logic [9:0] sum_a [4];
    logic [9:0] sum_b [4];
    logic [3:0] in_valid_a;
    logic [3:0] in_valid_b;
    logic [3:0] take_b;
    logic [9:0] margin_diff;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always_ff @(posedge clk) begin
        single_2    <= single_1;
        sum_a       <= sum_a_next;
        sum_b       <= sum_b_next;
        in_valid_a  <= valid_a;
        in_valid_b  <= valid_b;
        take_b      <= take_b_next;
        margin_diff <= margin_diff_next;
    end

    // ------------------------------------------------------------------------
    // Stage 3: first select and second compare level
    // ------------------------------------------------------------------------

    entry_t level1 [4];

    for (genvar i = 0; i < 4; i++) begin : g_select1
        assign level1[i] = take_b[i] ? '{sum_b[3-i], in_valid_b[3-i], 1'b1, 2'(3-i)}
                                     : '{sum_a[i], in_valid_a[i], 1'b0, 2'(i)};
    end

    // take_b is 0 up to some i and 1 after it, and a list never ranks its own
    // later entry first. Pairs 0-2 and 1-3 therefore need only the compare of
    // B1 with A0 and of B0 with A1, taken straight from the registers.
    logic   b1_before_a0;
    logic   b0_before_a1;
    logic   swap_02;
    logic   swap_13;
    entry_t level2_next [4];

    assign b1_before_a0 = ranks_before('{sum_b[1], in_valid_b[1], 1'b1, 2'd1}, '{sum_a[0], in_valid_a[0], 1'b0, 2'd0});
    assign b0_before_a1 = ranks_before('{sum_b[0], in_valid_b[0], 1'b1, 2'd0}, '{sum_a[1], in_valid_a[1], 1'b0, 2'd1});
    assign swap_02      = take_b[0] || (take_b[2] && b1_before_a0);
    assign swap_13      = take_b[1] || (take_b[3] && b0_before_a1);

    assign level2_next[0] = swap_02 ? level1[2] : level1[0];
    assign level2_next[2] = swap_02 ? level1[0] : level1[2];
    assign level2_next[1] = swap_13 ? level1[3] : level1[1];
    assign level2_next[3] = swap_13 ? level1[1] : level1[3];

    logic [9:0] margin_magnitude;
    logic [4:0] margin_next;

    assign margin_magnitude = margin_diff[9] ? (10'd0 - margin_diff) : margin_diff;
    assign margin_next      = (margin_magnitude > 10'd31) ? 5'd31 : margin_magnitude[4:0];

    logic   valid_3;
    logic   single_3;
    entry_t level2 [4];
    logic   [4:0] margin;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
    end

    always_ff @(posedge clk) begin
        single_3 <= single_2;
        level2   <= level2_next;
        margin   <= margin_next;
    end

    // ------------------------------------------------------------------------
    // Stage 4: third compare level, select and decision
    // ------------------------------------------------------------------------

    logic   swap_01;
    logic   swap_23;
    entry_t ranked [4];

    assign swap_01 = ranks_before(level2[1], level2[0]);
    assign swap_23 = ranks_before(level2[3], level2[2]);

    assign ranked[0] = swap_01 ? level2[1] : level2[0];
    assign ranked[1] = swap_01 ? level2[0] : level2[1];
    assign ranked[2] = swap_23 ? level2[3] : level2[2];
    assign ranked[3] = swap_23 ? level2[2] : level2[3];

    // Invalid ranks are written with metric 0
    logic [45:0] list_next;
    logic [11:0] decision_next;

    always_comb begin
        list_next = '0;
        for (int rank = 0; rank < 4; rank++) begin
            list_next[10*rank +: 10]     = ranked[rank].valid ? ranked[rank].metric : 10'd0;
            list_next[VALID_BASE + rank] = ranked[rank].valid;
            decision_next[3*rank +: 3]   = {ranked[rank].x, ranked[rank].rank};
        end
        if (single_3) begin
            decision_next = {6'd0, margin, ranked[0].x};
        end
    end

    always_ff @(posedge clk) begin
        list_out <= list_next;
        decision <= decision_next;
    end

    // ------------------------------------------------------------------------
    // Metric spread
    // ------------------------------------------------------------------------

    logic [9:0] level2_diff [2];
    logic [9:0] level3_diff [2];

    assign level2_diff[0] = level1[0].metric - level1[2].metric;
    assign level2_diff[1] = level1[1].metric - level1[3].metric;
    assign level3_diff[0] = level2[0].metric - level2[1].metric;
    assign level3_diff[1] = level2[2].metric - level2[3].metric;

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
        if (reset_run == 3'd4 && !rst && valid_1) begin
            for (int i = 0; i < 4; i++) begin
                assert (!(valid_a[i] && valid_b[3-i]) || spread_ok(level1_diff[i]))
                    else $error("eng_acs: level 1 metrics %0d apart", $signed(level1_diff[i]));
            end
        end
        if (reset_run == 3'd4 && !rst && valid_2) begin
            assert (!(level1[0].valid && level1[2].valid) || spread_ok(level2_diff[0]))
                else $error("eng_acs: level 2 metrics %0d apart", $signed(level2_diff[0]));
            assert (!(level1[1].valid && level1[3].valid) || spread_ok(level2_diff[1]))
                else $error("eng_acs: level 2 metrics %0d apart", $signed(level2_diff[1]));
        end
        if (reset_run == 3'd4 && !rst && valid_3) begin
            assert (!(level2[0].valid && level2[1].valid) || spread_ok(level3_diff[0]))
                else $error("eng_acs: level 3 metrics %0d apart", $signed(level3_diff[0]));
            assert (!(level2[2].valid && level2[3].valid) || spread_ok(level3_diff[1]))
                else $error("eng_acs: level 3 metrics %0d apart", $signed(level3_diff[1]));
        end
    end

endmodule
