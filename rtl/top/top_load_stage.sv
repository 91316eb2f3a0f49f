// ============================================================================
// top_load_stage.sv: load bus register of one engine column
// ============================================================================

module top_load_stage #(
    parameter int COLUMN = 0
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [2:0]  in_engine,
    input  logic        in_last,
    input  logic [31:0] in_data,

    output logic        upper_valid,
    input  logic        upper_ready,
    output logic        lower_valid,
    input  logic        lower_ready,
    output logic        east_valid,
    input  logic        east_ready,
    output logic [2:0]  out_engine,
    output logic        out_last,
    output logic [31:0] out_data
);

    // Flow control at the engine boundary. The stage is a two-entry slice
    // whose output flops drive ld_valid, ld_last and ld_data of both engines
    // of the column directly. The engine's ld_ready, a flop inside the
    // engine a few micrometres away, only enables these flops, and the words
    // stream at full rate. The ready towards the west is the flop
    // !skid_valid, and every spine segment is a flop-to-flop path of one
    // column pitch.
    logic [2:0]  in_route;
    logic [2:0]  main_route;
    logic [2:0]  skid_route;
    logic        skid_valid;
    logic [35:0] skid_word;
    logic        main_pop;
    logic        main_load;

    assign in_route[0] = in_engine == 3'(COLUMN);
    assign in_route[1] = in_engine == 3'(COLUMN + 4);
    assign in_route[2] = !in_route[0] && !in_route[1];

    assign upper_valid = main_route[0];
    assign lower_valid = main_route[1];
    assign east_valid  = main_route[2];

    assign main_pop  = (main_route[0] && upper_ready)
                    || (main_route[1] && lower_ready)
                    || (main_route[2] && east_ready);
    assign main_load = (main_route == 3'b000) || main_pop;
    assign in_ready  = !skid_valid;

    // Control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            main_route <= 3'b000;
            skid_route <= 3'b000;
            skid_valid <= 1'b0;
        end else if (main_load) begin
            if (skid_valid) begin
                main_route <= skid_route;
            end else begin
                main_route <= in_valid ? in_route : 3'b000;
            end
            skid_valid <= 1'b0;
        end else if (in_valid && !skid_valid) begin
            skid_valid <= 1'b1;
            skid_route <= in_route;
        end
    end

    // Data
    always_ff @(posedge clk) begin
        if (main_load) begin
            {out_engine, out_last, out_data} <= skid_valid ? skid_word : {in_engine, in_last, in_data};
        end
        if (!main_load && !skid_valid && in_valid) begin
            skid_word <= {in_engine, in_last, in_data};
        end
    end

endmodule
