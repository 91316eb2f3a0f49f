// ============================================================================
// top_merge.sv: two-input round-robin merge into one register
// ============================================================================

module top_merge #(
    parameter int WIDTH = 96
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [1:0]       in_valid,
    output logic [1:0]       in_ready,
    input  logic [WIDTH-1:0] in_data_0,
    input  logic [WIDTH-1:0] in_data_1,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    // Each input's ready is a flop and is granted only while the register
    // will be empty. A result moves at most every second cycle, which is far
    // more than the engines produce.
    logic [1:0] taken;
    logic       hold_next;
    logic       prefer_1;

    assign taken     = in_valid & in_ready;
    assign hold_next = (taken != 2'b00) || (out_valid && !out_ready);

    // Grant and register state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            in_ready  <= 2'b00;
            prefer_1  <= 1'b0;
        end else begin
            out_valid <= hold_next;
            if (taken[0]) begin
                prefer_1 <= 1'b1;
            end else if (taken[1]) begin
                prefer_1 <= 1'b0;
            end
            if (hold_next) begin
                in_ready <= 2'b00;
            end else if (in_valid[1] && (prefer_1 || !in_valid[0])) begin
                in_ready <= 2'b10;
            end else if (in_valid[0]) begin
                in_ready <= 2'b01;
            end else begin
                in_ready <= 2'b00;
            end
        end
    end

    // Data
    always_ff @(posedge clk) begin
        if (taken[0]) begin
            out_data <= in_data_0;
        end else if (taken[1]) begin
            out_data <= in_data_1;
        end
    end

endmodule
