// ============================================================================
// eng_mbist_write_seen.sv: eng_mbist with register-file write data masked
// ============================================================================

module eng_mbist_write_seen (
    input  logic             clk,
    input  logic             rst,

    input  logic             start,
    input  logic             mode,
    input  logic             abort,
    output logic             busy,
    output logic             done,
    output logic [11:0]      fail,

    output logic             bist_en,

    output logic             sb_ce,
    output logic             sb_we,
    output logic [7:0]       sb_addr,
    output logic [31:0]      sb_wdata,
    input  logic [31:0]      sb_rdata,

    output logic             rf_ren,
    output logic [4:0]       rf_raddr,
    output logic             rf_wen,
    output logic [4:0]       rf_waddr,
    output logic [45:0]      rf_wdata_seen,
    input  logic [8*46-1:0]  rf_rdata,

    output logic             sv_ce,
    output logic             sv_we,
    output logic [7:0]       sv_addr,
    output logic [127:0]     sv_wdata,
    input  logic [3*128-1:0] sv_rdata
);

    logic [45:0] rf_wdata;

    eng_mbist u_mbist (
        .clk      (clk),
        .rst      (rst),
        .start    (start),
        .mode     (mode),
        .abort    (abort),
        .busy     (busy),
        .done     (done),
        .fail     (fail),
        .bist_en  (bist_en),
        .sb_ce    (sb_ce),
        .sb_we    (sb_we),
        .sb_addr  (sb_addr),
        .sb_wdata (sb_wdata),
        .sb_rdata (sb_rdata),
        .rf_ren   (rf_ren),
        .rf_raddr (rf_raddr),
        .rf_wen   (rf_wen),
        .rf_waddr (rf_waddr),
        .rf_wdata (rf_wdata),
        .rf_rdata (rf_rdata),
        .sv_ce    (sv_ce),
        .sv_we    (sv_we),
        .sv_addr  (sv_addr),
        .sv_wdata (sv_wdata),
        .sv_rdata (sv_rdata)
    );

    // The register-file wrapper passes BIST write data to the macro only
    // with the BIST write enable, and the macro writes only under it.
    assign rf_wdata_seen = rf_wen ? rf_wdata : 46'd0;

endmodule
