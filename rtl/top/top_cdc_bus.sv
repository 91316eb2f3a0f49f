// ============================================================================
// top_cdc_bus.sv: continuous toggle handshake for a bus
// ============================================================================

module top_cdc_bus #(
    parameter int               WIDTH       = 8,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0,
    parameter int               SETTLE      = 0
) (
    input  logic             src_clk,
    input  logic             src_rst_n,
    input  logic [WIDTH-1:0] src_data,
    input  logic             dst_clk,
    input  logic             dst_rst_n,
    output logic [WIDTH-1:0] dst_data,
    output logic             dst_load
);

    localparam int SETTLE_BITS = (SETTLE > 0) ? $clog2(SETTLE + 1) : 1;

    logic                   src_toggle;
    logic                   src_ack;
    logic                   src_open;
    logic                   src_load;
    logic [SETTLE_BITS-1:0] src_settle;
    logic [WIDTH-1:0]       shadow;
    logic                   dst_toggle;
    logic                   dst_ack;
    logic                   dst_follow;

    // ------------------------------------------------------------------------
    // Source side
    // ------------------------------------------------------------------------

    lvd_sync #(
        .STAGES (2)
    ) u_ack_sync (
        .clk      (src_clk),
        .async_in (dst_ack),
        .sync_out (src_ack)
    );

    // A source reset can leave a toggle change in the far synchronizer that
    // the far side acknowledges after the release. The first load therefore
    // waits SETTLE source cycles, which must cover six destination cycles.
    assign src_open = src_settle == SETTLE_BITS'(SETTLE);
    assign src_load = src_open && (src_ack == src_toggle);

    always_ff @(posedge src_clk) begin
        if (!src_rst_n) begin
            src_settle <= '0;
            src_toggle <= 1'b0;
        end else begin
            if (!src_open) begin
                src_settle <= src_settle + 1'b1;
            end
            if (src_load) begin
                src_toggle <= !src_toggle;
            end
        end
    end

    // The shadow takes no reset and is not loaded during reset. Resetting it
    // could change it under a capture already in flight on the far side, and
    // the far side would take a mix of old and new bits.
    always_ff @(posedge src_clk) begin
        if (src_rst_n && src_load) begin
            shadow <= src_data;
        end
    end

    // ------------------------------------------------------------------------
    // Destination side
    // ------------------------------------------------------------------------

    lvd_sync #(
        .STAGES (2)
    ) u_toggle_sync (
        .clk      (dst_clk),
        .async_in (src_toggle),
        .sync_out (dst_toggle)
    );

    // The first cycle after a destination reset only takes up the toggle.
    // The reset changed the acknowledge under the source, which may be
    // loading the shadow in reply, so a capture then could tear it.
    assign dst_load = dst_rst_n && !dst_follow && (dst_toggle != dst_ack);

    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            dst_ack    <= 1'b0;
            dst_follow <= 1'b1;
            dst_data   <= RESET_VALUE;
        end else if (dst_follow) begin
            dst_ack    <= dst_toggle;
            dst_follow <= 1'b0;
        end else if (dst_load) begin
            dst_ack  <= dst_toggle;
            dst_data <= shadow;
        end
    end

endmodule
