// ============================================================================
// lvd_rf_32x46.sv: 32x46 register file wrapper with BIST access
// ============================================================================

module lvd_rf_32x46 (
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

    logic        macro_ren;
    logic [4:0]  macro_raddr;
    logic        macro_wen;
    logic [4:0]  macro_waddr;
    logic [45:0] macro_wdata;

    assign macro_ren   = bist_en ? bist_ren   : ren;
    assign macro_raddr = bist_en ? bist_raddr : raddr;
    assign macro_wen   = bist_en ? bist_wen   : wen;
    assign macro_waddr = bist_en ? bist_waddr : waddr;
    assign macro_wdata = bist_en ? bist_wdata : wdata;

    // Words are always written whole
    fakeregfile_32x46 u_macro (
        .rclk      (clk),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({46{1'b1}})
    );

endmodule
