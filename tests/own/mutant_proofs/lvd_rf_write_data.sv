// ============================================================================
// lvd_rf_write_data.sv: lvd_rf_32x46 with BIST write data as given or masked
// ============================================================================

module lvd_rf_write_data_open (
    input  logic        clk,
    input  logic        ren,
    input  logic [4:0]  raddr,
    output logic [45:0] rdata,
    input  logic        wen,
    input  logic [4:0]  waddr,
    input  logic [45:0] wdata,
    input  logic        bist_en,
    input  logic        bist_ren,
    input  logic [4:0]  bist_raddr,
    input  logic        bist_wen,
    input  logic [4:0]  bist_waddr,
    input  logic [45:0] bist_wdata
);

    lvd_rf_32x46 u_rf (
        .clk        (clk),
        .ren        (ren),
        .raddr      (raddr),
        .rdata      (rdata),
        .wen        (wen),
        .waddr      (waddr),
        .wdata      (wdata),
        .bist_en    (bist_en),
        .bist_ren   (bist_ren),
        .bist_raddr (bist_raddr),
        .bist_wen   (bist_wen),
        .bist_waddr (bist_waddr),
        .bist_wdata (bist_wdata)
    );

endmodule

module lvd_rf_write_data_masked (
    input  logic        clk,
    input  logic        ren,
    input  logic [4:0]  raddr,
    output logic [45:0] rdata,
    input  logic        wen,
    input  logic [4:0]  waddr,
    input  logic [45:0] wdata,
    input  logic        bist_en,
    input  logic        bist_ren,
    input  logic [4:0]  bist_raddr,
    input  logic        bist_wen,
    input  logic [4:0]  bist_waddr,
    input  logic [45:0] bist_wdata
);

    lvd_rf_32x46 u_rf (
        .clk        (clk),
        .ren        (ren),
        .raddr      (raddr),
        .rdata      (rdata),
        .wen        (wen),
        .waddr      (waddr),
        .wdata      (wdata),
        .bist_en    (bist_en),
        .bist_ren   (bist_ren),
        .bist_raddr (bist_raddr),
        .bist_wen   (bist_wen),
        .bist_waddr (bist_waddr),
        .bist_wdata (bist_wen ? bist_wdata : 46'd0)
    );

endmodule
