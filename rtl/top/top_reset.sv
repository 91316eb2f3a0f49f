// ============================================================================
// top_reset.sv: reset synchronizers of the core and APB domains
// ============================================================================

module top_reset (
    input  logic core_clk,
    input  logic rst_n,
    input  logic pclk,
    input  logic presetn,
    output logic core_rst_n,
    output logic apb_rst_n,
    output logic core_in_reset_apb
);

    logic core_rst_n_apb;

    lvd_reset_sync u_core_reset (
        .clk         (core_clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_rst_n)
    );

    lvd_reset_sync u_apb_reset (
        .clk         (pclk),
        .async_rst_n (presetn),
        .sync_rst_n  (apb_rst_n)
    );

    // Core reset level for STATUS
    lvd_sync #(
        .STAGES (2)
    ) u_core_reset_apb (
        .clk      (pclk),
        .async_in (core_rst_n),
        .sync_out (core_rst_n_apb)
    );

    assign core_in_reset_apb = !core_rst_n_apb;

endmodule
