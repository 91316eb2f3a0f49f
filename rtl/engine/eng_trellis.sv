// ============================================================================
// eng_trellis.sv: ACS array, shuffles, metric banks and pass results
// ============================================================================

module eng_trellis #(
    parameter int LIST_ACS = 8
) (
    input  logic                     clk,
    input  logic                     array_clk,
    input  logic                     rst,

    input  logic                     pass_start,
    input  logic                     pass_list,
    input  logic [6:0]               pass_k,
    input  logic [6:0]               pass_first_step,
    input  logic [5:0]               pass_start_state,
    output logic                     pipe_active,

    input  logic                     bm_ready,
    output logic                     bm_pop,
    input  logic [47:0]              branch_metrics,

    output logic                     dec_valid,
    output logic                     dec_list,
    output logic [6:0]               dec_step,
    output logic [2:0]               dec_slot,
    output logic                     dec_half,
    output logic [LIST_ACS*12-1:0]   dec_data,

    output logic                     best_valid,
    output logic [5:0]               best_state,
    output logic                     list_valid,
    output logic [39:0]              list_metric,

    input  logic                     bist_en,
    input  logic                     bist_ren,
    input  logic [4:0]               bist_raddr,
    input  logic                     bist_wen,
    input  logic [4:0]               bist_waddr,
    input  logic [45:0]              bist_wdata,
    output logic [8*46-1:0]          bank_rdata
);

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    logic [7:0]            bank_ren;
    logic [8*5-1:0]        bank_raddr;
    logic [7:0]            bank_wen;
    logic [8*5-1:0]        bank_waddr;
    logic [8*$clog2(LIST_ACS)-1:0] write_select;
    logic [LIST_ACS*3-1:0] read_select;
    logic                  inject;
    logic [LIST_ACS-1:0]   inject_valid;
    logic                  acs_valid;
    logic                  acs_single;
    logic [LIST_ACS*6-1:0] acs_code;
    logic                  out_valid;
    logic                  out_list;
    logic                  out_store;
    logic                  out_last;
    logic [6:0]            out_step;
    logic [2:0]            out_slot;
    logic                  out_half;
    logic [LIST_ACS*6-1:0] out_state;

    eng_issue #(
        .LIST_ACS (LIST_ACS)
    ) u_issue (
        .clk              (clk),
        .rst              (rst),
        .pass_start       (pass_start),
        .pass_list        (pass_list),
        .pass_k           (pass_k),
        .pass_first_step  (pass_first_step),
        .pass_start_state (pass_start_state),
        .pipe_active      (pipe_active),
        .bm_ready         (bm_ready),
        .bm_pop           (bm_pop),
        .bank_ren         (bank_ren),
        .bank_raddr       (bank_raddr),
        .bank_wen         (bank_wen),
        .bank_waddr       (bank_waddr),
        .write_select     (write_select),
        .read_select      (read_select),
        .inject           (inject),
        .inject_valid     (inject_valid),
        .acs_valid        (acs_valid),
        .acs_single       (acs_single),
        .acs_code         (acs_code),
        .out_valid        (out_valid),
        .out_list         (out_list),
        .out_store        (out_store),
        .out_last         (out_last),
        .out_step         (out_step),
        .out_slot         (out_slot),
        .out_half         (out_half),
        .out_state        (out_state)
    );

    // ------------------------------------------------------------------------
    // Banks, shuffles and ACS units
    // ------------------------------------------------------------------------

    logic [8*46-1:0]        bank_wdata;
    logic [LIST_ACS*46-1:0] acs_lists;
    logic [LIST_ACS*46-1:0] acs_results;

    eng_metric_banks u_banks (
        .clk        (array_clk),
        .ren        (bank_ren),
        .raddr      (bank_raddr),
        .rdata      (bank_rdata),
        .wen        (bank_wen),
        .waddr      (bank_waddr),
        .wdata      (bank_wdata),
        .bist_en    (bist_en),
        .bist_ren   (bist_ren),
        .bist_raddr (bist_raddr),
        .bist_wen   (bist_wen),
        .bist_waddr (bist_waddr),
        .bist_wdata (bist_wdata)
    );

    eng_shuffle #(
        .LIST_ACS (LIST_ACS)
    ) u_shuffle (
        .clk          (array_clk),
        .bank_rdata   (bank_rdata),
        .read_select  (read_select),
        .inject       (inject),
        .inject_valid (inject_valid),
        .acs_lists    (acs_lists),
        .acs_results  (acs_results),
        .write_select (write_select),
        .bank_wdata   (bank_wdata)
    );

    // Units 2b and 2b+1 share the two predecessors of butterfly b
    for (genvar unit = 0; unit < LIST_ACS; unit++) begin : g_acs
        eng_acs u_acs (
            .clk            (array_clk),
            .rst            (rst),
            .in_valid       (acs_valid),
            .in_single      (acs_single),
            .branch_metrics (branch_metrics),
            .code_a         (acs_code[6*unit +: 3]),
            .code_b         (acs_code[6*unit + 3 +: 3]),
            .list_a         (acs_lists[46*(2*(unit/2)) +: 46]),
            .list_b         (acs_lists[46*(2*(unit/2) + 1) +: 46]),
            .list_out       (acs_results[46*unit +: 46]),
            .decision       (dec_data[12*unit +: 12])
        );
    end

    assign dec_valid = out_valid && out_store;
    assign dec_list  = out_list;
    assign dec_step  = out_step;
    assign dec_slot  = out_slot;
    assign dec_half  = out_half;

    // ------------------------------------------------------------------------
    // Best end state of the first pass
    // ------------------------------------------------------------------------

    // Lowest metric of the last step, lowest state among equals
    function automatic logic ranks_before(input logic [15:0] p, input logic [15:0] q);
        if (p[15:6] == q[15:6]) begin
            return p[5:0] < q[5:0];
        end else begin
            return (p[15:6] - q[15:6]) > 10'd511;
        end
    endfunction

    localparam int LEVELS = $clog2(LIST_ACS);

    logic        first_group;
    logic        last_group;

    assign first_group = (out_slot == 3'd0) && !out_half;
    assign last_group  = (out_slot == 3'd7) && (out_half || LIST_ACS == 8);

    // One compare level per cycle, from the units of a group down to one
    logic [15:0]     tree [LEVELS+1][LIST_ACS];
    logic [LEVELS:0] tree_valid;
    logic [LEVELS:0] tree_first;
    logic [LEVELS:0] tree_last;

    for (genvar unit = 0; unit < LIST_ACS; unit++) begin : g_entry
        assign tree[0][unit] = {acs_results[46*unit +: 10], out_state[6*unit +: 6]};
    end

    assign tree_valid[0] = out_valid && out_last && !out_list;
    assign tree_first[0] = first_group;
    assign tree_last[0]  = last_group;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int WIDTH = LIST_ACS >> (level + 1);

        for (genvar index = 0; index < WIDTH; index++) begin : g_node
            always_ff @(posedge clk) begin
                tree[level+1][index] <= ranks_before(tree[level][2*index+1], tree[level][2*index])
                                      ? tree[level][2*index+1] : tree[level][2*index];
            end
        end

        for (genvar index = WIDTH; index < LIST_ACS; index++) begin : g_unused
            assign tree[level+1][index] = 16'd0;
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                tree_valid[level+1] <= 1'b0;
            end else begin
                tree_valid[level+1] <= tree_valid[level];
            end
        end

        always_ff @(posedge clk) begin
            tree_first[level+1] <= tree_first[level];
            tree_last[level+1]  <= tree_last[level];
        end
    end

    // Running best over the groups of the last step
    logic [15:0] group_best;
    logic [15:0] running_best;
    logic [15:0] running_next;

    assign group_best   = tree[LEVELS][0];
    assign running_next = (tree_first[LEVELS] || ranks_before(group_best, running_best)) ? group_best : running_best;

    always_ff @(posedge clk) begin
        if (tree_valid[LEVELS]) begin
            running_best <= running_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            best_valid <= 1'b0;
        end else begin
            best_valid <= tree_valid[LEVELS] && tree_last[LEVELS];
        end
    end

    assign best_state = running_best[5:0];

    // ------------------------------------------------------------------------
    // Final list of the start state
    // ------------------------------------------------------------------------

    logic [5:0]  start_state;
    logic [39:0] match_metric;
    logic        match_found;

    always_ff @(posedge clk) begin
        if (pass_start) begin
            start_state <= pass_start_state;
        end
    end

    always_comb begin
        match_found  = 1'b0;
        match_metric = acs_results[39:0];
        for (int unit = 0; unit < LIST_ACS; unit++) begin
            if (out_state[6*unit +: 6] == start_state) begin
                match_found  = 1'b1;
                match_metric = acs_results[46*unit +: 40];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (out_valid && out_last && out_list && match_found) begin
            list_metric <= match_metric;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            list_valid <= 1'b0;
        end else begin
            list_valid <= out_valid && out_last && out_list && last_group;
        end
    end

endmodule
