// ============================================================================
// eng_metric_banks.sv: eight ping-pong metric banks
// ============================================================================

module eng_metric_banks (
    input  logic              clk,

    input  logic [7:0]        ren,
    input  logic [8*5-1:0]    raddr,
    output logic [8*46-1:0]   rdata,
    input  logic [7:0]        wen,
    input  logic [8*5-1:0]    waddr,
    input  logic [8*46-1:0]   wdata,

    input  logic              bist_en,
    input  logic              bist_ren,
    input  logic [4:0]        bist_raddr,
    input  logic              bist_wen,
    input  logic [4:0]        bist_waddr,
    input  logic [45:0]       bist_wdata
);

    // Word 8b + w of a bank holds its state w of buffer b
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        lvd_rf_32x46 u_bank (
            .clk        (clk),
            .ren        (ren[bank]),
            .raddr      (raddr[5*bank +: 5]),
            .rdata      (rdata[46*bank +: 46]),
            .wen        (wen[bank]),
            .waddr      (waddr[5*bank +: 5]),
            .wdata      (wdata[46*bank +: 46]),
            .bist_en    (bist_en),
            .bist_ren   (bist_ren),
            .bist_raddr (bist_raddr),
            .bist_wen   (bist_wen),
            .bist_waddr (bist_waddr),
            .bist_wdata (bist_wdata)
        );
    end

endmodule
