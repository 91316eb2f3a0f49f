// ============================================================================
// eng_traceback.sv: four list tracebacks in lockstep
// ============================================================================

module eng_traceback (
    input  logic            clk,
    input  logic            rst,

    input  logic            start,
    input  logic [6:0]      k,
    input  logic [6:0]      start_step,
    input  logic [5:0]      start_state,

    output logic            rd_req,
    output logic [7:0]      rd_row,
    input  logic            rd_gnt,
    input  logic            rd_valid,
    input  logic [383:0]    rd_data,

    output logic            done,
    output logic [4*80-1:0] paths
);

    logic [6:0] length;
    logic [6:0] last_step;

    assign last_step = (start_step == 7'd0) ? k - 7'd1 : start_step - 7'd1;

    always_ff @(posedge clk) begin
        if (start) begin
            length <= k;
        end
    end

    // ------------------------------------------------------------------------
    // Row requests
    // ------------------------------------------------------------------------

    // Both rows of every step are read, from step p*-1 down to p* modulo K,
    // so the addresses never wait for a decision.
    logic [6:0] request_step;
    logic       request_half;
    logic [7:0] requests_left;

    always_ff @(posedge clk) begin
        if (rst) begin
            requests_left <= 8'd0;
        end else if (start) begin
            requests_left <= {k, 1'b0};
        end else if (rd_gnt) begin
            requests_left <= requests_left - 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            request_step <= last_step;
            request_half <= 1'b0;
        end else if (rd_gnt) begin
            request_half <= !request_half;
            if (request_half) begin
                request_step <= (request_step == 7'd0) ? length - 7'd1 : request_step - 7'd1;
            end
        end
    end

    assign rd_req = (requests_left != 8'd0);
    assign rd_row = {request_step, request_half};

    // ------------------------------------------------------------------------
    // Decision processing
    // ------------------------------------------------------------------------

    // Rows arrive in request order: the slots 0-3 row of a step, then its
    // slots 4-7 row. A path whose state lies in slots 0-3 keeps its decision
    // from the first row until the step closes on the second.
    logic [6:0] process_step;
    logic       process_half;
    logic [6:0] steps_left;
    logic       last_row;

    assign last_row = rd_valid && process_half && (steps_left == 7'd1);

    always_ff @(posedge clk) begin
        if (rst) begin
            steps_left <= 7'd0;
            done       <= 1'b0;
        end else begin
            done <= last_row;
            if (start) begin
                steps_left <= k;
            end else if (rd_valid && process_half) begin
                steps_left <= steps_left - 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            process_step <= last_step;
            process_half <= 1'b0;
        end else if (rd_valid) begin
            process_half <= !process_half;
            if (process_half) begin
                process_step <= (process_step == 7'd0) ? length - 7'd1 : process_step - 7'd1;
            end
        end
    end

    for (genvar path = 0; path < 4; path++) begin : g_path
        logic [5:0]  trace_state;
        logic [1:0]  trace_rank;
        logic [2:0]  slot;
        logic [2:0]  unit;
        logic [8:0]  field_base;
        logic [2:0]  row_decision;
        logic [2:0]  held_decision;
        logic [2:0]  decision;
        logic [79:0] bits;

        eng_state_slot u_state_slot (
            .state (trace_state),
            .slot  (slot),
            .unit  (unit)
        );

        assign field_base   = 9'd12 * {4'd0, slot[1:0], unit} + 9'd3 * {7'd0, trace_rank};
        assign row_decision = rd_data[field_base +: 3];
        assign decision     = slot[2] ? row_decision : held_decision;

        always_ff @(posedge clk) begin
            if (rd_valid && !process_half) begin
                held_decision <= row_decision;
            end
        end

        // Decision (x, r): x in bit 2 selects the predecessor, r the rank
        always_ff @(posedge clk) begin
            if (start) begin
                trace_state <= start_state;
                trace_rank  <= 2'(path);
            end else if (rd_valid && process_half) begin
                trace_state <= {trace_state[4:0], decision[2]};
                trace_rank  <= decision[1:0];
            end
        end

        // Bit c_i is the input bit of the state entered at step i
        always_ff @(posedge clk) begin
            if (start) begin
                bits <= '0;
            end else if (rd_valid && !process_half) begin
                bits[process_step] <= trace_state[5];
            end
        end

        assign paths[80*path +: 80] = bits;
    end

endmodule
