// ============================================================================
// top_skid.sv: two-entry register slice with registered ready
// ============================================================================

module top_skid #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             main_load;

    assign in_ready  = !skid_valid;
    assign main_load = !out_valid || out_ready;

    // Control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (main_load) begin
            out_valid  <= skid_valid || in_valid;
            skid_valid <= 1'b0;
        end else if (in_valid) begin
            skid_valid <= 1'b1;
        end
    end

    // Data
    always_ff @(posedge clk) begin
        if (main_load) begin
            out_data <= skid_valid ? skid_data : in_data;
        end
        if (!main_load && !skid_valid && in_valid) begin
            skid_data <= in_data;
        end
    end

endmodule
