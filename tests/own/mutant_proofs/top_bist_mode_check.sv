// ============================================================================
// top_bist_mode_check.sv: engine_mode holds the started mode, formal
// ============================================================================

module top_bist_mode_check (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tlr,
    input  wire [8:0]  bist_ctrl,
    input  wire        bist_request,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        test_enable,
    input  wire [7:0]  engine_busy,
    input  wire [7:0]  engine_done,
    input  wire [95:0] engine_fail
);

    wire        bist_pending;
    wire [97:0] bist_status;
    wire [7:0]  engine_start;
    wire        engine_mode;
    wire        engine_abort;
    wire [7:0]  engine_bist;

    top_bist u_bist (
        .tck          (tck),
        .trst_n       (trst_n),
        .tlr          (tlr),
        .bist_ctrl    (bist_ctrl),
        .bist_request (bist_request),
        .bist_pending (bist_pending),
        .bist_status  (bist_status),
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .test_enable  (test_enable),
        .engine_start (engine_start),
        .engine_mode  (engine_mode),
        .engine_abort (engine_abort),
        .engine_busy  (engine_busy),
        .engine_done  (engine_done),
        .engine_fail  (engine_fail),
        .engine_bist  (engine_bist)
    );

    // ------------------------------------------------------------------------
    // Mode two core cycles back
    // ------------------------------------------------------------------------

    reg [1:0] edges = 2'd0;
    reg       mode_1;
    reg       mode_2;

    always @(posedge core_clk) begin
        if (edges != 2'd2) begin
            edges <= edges + 2'd1;
        end
        mode_1 <= bist_ctrl[8];
        mode_2 <= mode_1;
    end

    // No reset is assumed and every input, both clocks among them, is free.
    // Two core edges flush the start and mode registers of any power-up.
    always @(*) begin
        if (edges == 2'd2 && engine_start != 8'd0) begin
            assert (engine_mode == mode_2);
        end
    end

endmodule
