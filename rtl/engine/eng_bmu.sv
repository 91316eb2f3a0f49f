// ============================================================================
// eng_bmu.sv: soft value scaling and branch metrics
// ============================================================================

module eng_bmu (
    input  logic        clk,
    input  logic        rst,

    input  logic        soft_valid,
    input  logic [29:0] soft_data,
    input  logic [2:0]  shift,

    output logic        bm_ready,
    input  logic        bm_pop,
    output logic [47:0] branch_metrics
);

    // ------------------------------------------------------------------------
    // Shift and saturation
    // ------------------------------------------------------------------------

    // Each value becomes a hard decision and a magnitude of at most 15
    logic [2:0] hard_next;
    logic [3:0] magnitude_next [3];

    for (genvar n = 0; n < 3; n++) begin : g_value
        logic signed [9:0] shifted;
        logic [9:0]        absolute;

        assign shifted           = $signed(soft_data[10*n +: 10]) >>> shift;
        assign absolute          = shifted[9] ? (10'd0 - shifted) : shifted;
        assign hard_next[n]      = shifted[9];
        assign magnitude_next[n] = (absolute > 10'd15) ? 4'd15 : absolute[3:0];
    end

    logic       scaled_valid;
    logic [2:0] hard;
    logic [3:0] magnitude [3];

    always_ff @(posedge clk) begin
        if (rst) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= soft_valid;
        end
    end

    always_ff @(posedge clk) begin
        hard      <= hard_next;
        magnitude <= magnitude_next;
    end

    // ------------------------------------------------------------------------
    // Branch metrics
    // ------------------------------------------------------------------------

    // Code word c = o0 + 2 o1 + 4 o2 pays the magnitude of every bit that
    // differs from the hard decision
    logic [47:0] metrics_next;

    for (genvar code = 0; code < 8; code++) begin : g_code
        logic [5:0] cost [3];

        for (genvar n = 0; n < 3; n++) begin : g_bit
            assign cost[n] = (hard[n] != 1'((code >> n) & 1)) ? {2'd0, magnitude[n]} : 6'd0;
        end

        assign metrics_next[6*code +: 6] = cost[0] + cost[1] + cost[2];
    end

    // ------------------------------------------------------------------------
    // Two-step queue
    // ------------------------------------------------------------------------

    // The soft buffer fetches at most two steps ahead, so two entries never
    // overflow
    logic [47:0] queue [2];
    logic [1:0]  queue_count;
    logic        write_pointer;
    logic        read_pointer;

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count   <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            queue_count <= queue_count + 2'(scaled_valid) - 2'(bm_pop);
            if (scaled_valid) begin
                write_pointer <= !write_pointer;
            end
            if (bm_pop) begin
                read_pointer <= !read_pointer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (scaled_valid) begin
            queue[write_pointer] <= metrics_next;
        end
    end

    always_ff @(posedge clk) begin
        if (bm_pop) begin
            branch_metrics <= queue[read_pointer];
        end
    end

    assign bm_ready = (queue_count != 2'd0);

endmodule
