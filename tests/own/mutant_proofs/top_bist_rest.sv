// ============================================================================
// top_bist_rest.sv: top_bist with every port but engine_mode
// ============================================================================

module top_bist_rest (
    input  logic             tck,
    input  logic             trst_n,
    input  logic             tlr,
    input  logic [8:0]       bist_ctrl,
    input  logic             bist_request,
    output logic             bist_pending,
    output logic [97:0]      bist_status,

    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             test_enable,

    output logic [7:0]       engine_start,
    output logic             engine_abort,
    input  logic [7:0]       engine_busy,
    input  logic [7:0]       engine_done,
    input  logic [7:0][11:0] engine_fail,
    output logic [7:0]       engine_bist
);

    logic engine_mode;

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

endmodule
