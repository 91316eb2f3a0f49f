// ============================================================================
// top_result.sv: result merge along the spine to the east edge
// ============================================================================

module top_result (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [7:0]       engine_valid,
    output logic [7:0]       engine_ready,
    input  logic [7:0][95:0] engine_data,

    input  logic             error_valid,
    output logic             error_ready,
    input  logic [14:0]      error_data,

    output logic             res_valid,
    input  logic             res_ready,
    output logic [95:0]      res_data,

    output logic [7:0]       result_taken,
    output logic             count_pass,
    output logic             count_fail
);

    // ------------------------------------------------------------------------
    // Engine number
    // ------------------------------------------------------------------------

    logic [7:0][95:0] numbered;

    always_comb begin
        for (int engine = 0; engine < 8; engine++) begin
            numbered[engine]        = engine_data[engine];
            numbered[engine][85:83] = 3'(engine);
        end
    end

    // ------------------------------------------------------------------------
    // Column merges and chain east
    // ------------------------------------------------------------------------

    logic [3:0]       column_valid;
    logic [3:0]       column_ready;
    logic [3:0][95:0] column_data;
    logic [3:0]       chain_valid;
    logic [3:0]       chain_ready;
    logic [3:0][95:0] chain_data;

    for (genvar column = 0; column < 4; column++) begin : gen_column
        logic [1:0] pair_ready;

        top_merge #(
            .WIDTH (96)
        ) u_pair (
            .clk       (clk),
            .rst_n     (rst_n),
            .in_valid  ({engine_valid[column + 4], engine_valid[column]}),
            .in_ready  (pair_ready),
            .in_data_0 (numbered[column]),
            .in_data_1 (numbered[column + 4]),
            .out_valid (column_valid[column]),
            .out_ready (column_ready[column]),
            .out_data  (column_data[column])
        );

        assign engine_ready[column]     = pair_ready[0];
        assign engine_ready[column + 4] = pair_ready[1];

        if (column == 0) begin : gen_head
            assign chain_valid[0]  = column_valid[0];
            assign column_ready[0] = chain_ready[0];
            assign chain_data[0]   = column_data[0];
        end else begin : gen_link
            logic [1:0] link_ready;

            top_merge #(
                .WIDTH (96)
            ) u_link (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  ({column_valid[column], chain_valid[column - 1]}),
                .in_ready  (link_ready),
                .in_data_0 (chain_data[column - 1]),
                .in_data_1 (column_data[column]),
                .out_valid (chain_valid[column]),
                .out_ready (chain_ready[column]),
                .out_data  (chain_data[column])
            );

            assign chain_ready[column - 1] = link_ready[0];
            assign column_ready[column]    = link_ready[1];
        end
    end

    // Slot release back to the dispatcher
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_taken <= 8'd0;
        end else begin
            result_taken <= engine_valid & engine_ready;
        end
    end

    // ------------------------------------------------------------------------
    // Error results along the spine
    // ------------------------------------------------------------------------

    logic [4:0]       error_stage_valid;
    logic [4:0]       error_stage_ready;
    logic [4:0][14:0] error_stage_data;

    assign error_stage_valid[0] = error_valid;
    assign error_ready          = error_stage_ready[0];
    assign error_stage_data[0]  = error_data;

    for (genvar column = 0; column < 4; column++) begin : gen_error_stage
        top_skid #(
            .WIDTH (15)
        ) u_error_stage (
            .clk       (clk),
            .rst_n     (rst_n),
            .in_valid  (error_stage_valid[column]),
            .in_ready  (error_stage_ready[column]),
            .in_data   (error_stage_data[column]),
            .out_valid (error_stage_valid[column + 1]),
            .out_ready (error_stage_ready[column + 1]),
            .out_data  (error_stage_data[column + 1])
        );
    end

    // Result fields: K, ERROR and TAG, all others zero
    logic [95:0] error_result;

    assign error_result = {1'b0, error_stage_data[4][14:8], error_stage_data[4][7:6], 16'd0,
                           error_stage_data[4][5:0], 64'd0};

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    logic [1:0] output_ready;

    top_merge #(
        .WIDTH (96)
    ) u_output (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  ({error_stage_valid[4], chain_valid[3]}),
        .in_ready  (output_ready),
        .in_data_0 (chain_data[3]),
        .in_data_1 (error_result),
        .out_valid (res_valid),
        .out_ready (res_ready),
        .out_data  (res_data)
    );

    assign chain_ready[3]       = output_ready[0];
    assign error_stage_ready[4] = output_ready[1];

    assign count_pass = res_valid && res_ready && (res_data[87:86] == 2'd0) && res_data[70];
    assign count_fail = res_valid && res_ready && (res_data[87:86] == 2'd0) && !res_data[70];

endmodule
