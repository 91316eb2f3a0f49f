// ============================================================================
// top_dispatch.sv: engine choice and load bus along the spine
// ============================================================================

module top_dispatch (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            word_valid,
    output logic            word_ready,
    input  logic [31:0]     word_data,
    input  logic            word_first,
    input  logic            word_last,

    input  logic            ctrl_valid,
    input  logic [7:0]      engine_mask,
    input  logic [7:0]      engine_bist,
    input  logic [7:0]      result_taken,
    output logic [7:0]      engine_holds,

    output logic [7:0]      ld_valid,
    input  logic [7:0]      ld_ready,
    output logic [7:0]      ld_last,
    output logic [7:0][31:0] ld_data
);

    // ------------------------------------------------------------------------
    // Engine choice
    // ------------------------------------------------------------------------

    // Fewest candidates held first, lowest number among equals. The count is
    // raised at dispatch and lowered when the result arrives back here. It
    // never falls below what the engine holds.
    logic [7:0][1:0] held;
    logic [7:0]      returned;
    logic [7:0]      eligible;
    logic [7:0]      empty;
    logic [7:0]      single;
    logic [7:0]      pool;
    logic            choice_found;
    logic [2:0]      choice;
    logic [2:0]      target;
    logic            bus_ready;
    logic            send;
    logic            dispatch;
    logic [2:0]      send_engine;

    always_comb begin
        for (int engine = 0; engine < 8; engine++) begin
            eligible[engine] = ctrl_valid && engine_mask[engine] && !engine_bist[engine] && (held[engine] != 2'd2);
            empty[engine]    = eligible[engine] && (held[engine] == 2'd0);
            single[engine]   = eligible[engine] && (held[engine] == 2'd1);
        end
        pool         = (empty != 8'd0) ? empty : single;
        choice_found = pool != 8'd0;
        choice       = 3'd0;
        for (int engine = 7; engine >= 0; engine--) begin
            if (pool[engine]) begin
                choice = 3'(engine);
            end
        end
    end

    assign word_ready  = bus_ready && (!word_first || choice_found);
    assign send        = word_valid && word_ready;
    assign dispatch    = send && word_first;
    assign send_engine = word_first ? choice : target;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held     <= '0;
            returned <= 8'd0;
            target   <= 3'd0;
        end else begin
            returned <= result_taken;
            if (dispatch) begin
                target <= choice;
            end
            for (int engine = 0; engine < 8; engine++) begin
                if (dispatch && choice == 3'(engine) && !returned[engine]) begin
                    held[engine] <= held[engine] + 2'd1;
                end else if (returned[engine] && !(dispatch && choice == 3'(engine))) begin
                    held[engine] <= held[engine] - 2'd1;
                end
            end
        end
    end

    always_comb begin
        for (int engine = 0; engine < 8; engine++) begin
            engine_holds[engine] = held[engine] != 2'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Load bus
    // ------------------------------------------------------------------------

    // Column 3 has no east neighbour, so the last entries are left open
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0]       stage_valid;
    logic [4:0][2:0]  stage_engine;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0]       stage_ready;
    logic [4:0]       stage_last;
    logic [4:0][31:0] stage_data;

    assign stage_valid[0]  = word_valid && (!word_first || choice_found);
    assign bus_ready       = stage_ready[0];
    assign stage_engine[0] = send_engine;
    assign stage_last[0]   = word_last;
    assign stage_data[0]   = word_data;
    assign stage_ready[4]  = 1'b0;

    for (genvar column = 0; column < 4; column++) begin : gen_column
        top_load_stage #(
            .COLUMN (column)
        ) u_stage (
            .clk         (clk),
            .rst_n       (rst_n),
            .in_valid    (stage_valid[column]),
            .in_ready    (stage_ready[column]),
            .in_engine   (stage_engine[column]),
            .in_last     (stage_last[column]),
            .in_data     (stage_data[column]),
            .upper_valid (ld_valid[column]),
            .upper_ready (ld_ready[column]),
            .lower_valid (ld_valid[column + 4]),
            .lower_ready (ld_ready[column + 4]),
            .east_valid  (stage_valid[column + 1]),
            .east_ready  (stage_ready[column + 1]),
            .out_engine  (stage_engine[column + 1]),
            .out_last    (stage_last[column + 1]),
            .out_data    (stage_data[column + 1])
        );

        assign ld_last[column]     = stage_last[column + 1];
        assign ld_last[column + 4] = stage_last[column + 1];
        assign ld_data[column]     = stage_data[column + 1];
        assign ld_data[column + 4] = stage_data[column + 1];
    end

endmodule
