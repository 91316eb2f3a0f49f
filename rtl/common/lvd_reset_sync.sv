// ============================================================================
// lvd_reset_sync.sv: two-flop reset synchronizer, synchronous release
// ============================================================================

module lvd_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    output logic sync_rst_n
);

    // The raw reset enters as data, because the kit's scan flops have no
    // asynchronous reset. Assertion therefore needs two running clock edges.
    logic [1:0] stage;

    always_ff @(posedge clk) begin
        stage <= {stage[0], async_rst_n};
    end

    assign sync_rst_n = stage[1];

endmodule
