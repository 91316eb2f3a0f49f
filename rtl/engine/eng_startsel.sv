// ============================================================================
// eng_startsel.sv: first-pass traceback and start state search
// ============================================================================

module eng_startsel (
    input  logic         clk,
    input  logic         rst,

    input  logic         start,
    input  logic [6:0]   k,
    input  logic [5:0]   best_state,

    output logic         rd_req,
    output logic [7:0]   rd_row,
    input  logic         rd_gnt,
    input  logic         rd_valid,
    input  logic [383:0] rd_data,

    output logic         done,
    output logic [6:0]   start_step,
    output logic [5:0]   start_state
);

    localparam logic [7:0] FIRST_PASS_BASE = 8'd160;

    // ------------------------------------------------------------------------
    // Row requests
    // ------------------------------------------------------------------------

    logic [6:0] request_step;
    logic       requesting;

    always_ff @(posedge clk) begin
        if (rst) begin
            requesting <= 1'b0;
        end else if (start) begin
            requesting <= 1'b1;
        end else if (rd_gnt && request_step == 7'd0) begin
            requesting <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            request_step <= k - 7'd1;
        end else if (rd_gnt) begin
            request_step <= request_step - 7'd1;
        end
    end

    assign rd_req = requesting;
    assign rd_row = FIRST_PASS_BASE + {1'b0, request_step};

    // ------------------------------------------------------------------------
    // Traceback through the second turn
    // ------------------------------------------------------------------------

    logic [5:0] trace_state;
    logic [6:0] trace_step;
    logic [2:0] slot;
    logic [2:0] unit;
    logic [8:0] entry_base;
    logic [5:0] decision;
    logic [5:0] next_state;

    eng_state_slot u_state_slot (
        .state (trace_state),
        .slot  (slot),
        .unit  (unit)
    );

    // Row entry {margin, x} of the state entered at this step
    assign entry_base = 9'd6 * {3'd0, slot, unit};
    assign decision   = rd_data[entry_base +: 6];
    assign next_state = {trace_state[4:0], decision[0]};

    always_ff @(posedge clk) begin
        if (start) begin
            trace_state <= best_state;
            trace_step  <= k - 7'd1;
        end else if (rd_valid) begin
            trace_state <= next_state;
            trace_step  <= trace_step - 7'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Margin stream
    // ------------------------------------------------------------------------

    // The windows that wrap past step K-1 need the first five margins again,
    // so those are kept and replayed after step 0. Every window then ends at
    // the newest margin, and the stream covers p = K-6 .. 0, K-1 .. K-5.
    logic       feed_valid;
    logic [4:0] feed_margin;
    logic [6:0] feed_step;
    logic [5:0] feed_state;
    logic       feed_last;

    logic [4:0] kept_margin [5];
    logic [6:0] kept_step   [5];
    logic [5:0] kept_state  [5];
    logic [2:0] kept_count;
    logic [2:0] replay_left;
    logic       replaying;

    assign replaying   = (replay_left != 3'd0);
    assign feed_valid  = rd_valid || replaying;
    assign feed_margin = replaying ? kept_margin[0] : decision[5:1];
    assign feed_step   = replaying ? kept_step[0]   : trace_step;
    assign feed_state  = replaying ? kept_state[0]  : next_state;
    assign feed_last   = (replay_left == 3'd1);

    always_ff @(posedge clk) begin
        if (rst) begin
            replay_left <= 3'd0;
        end else if (rd_valid && trace_step == 7'd0) begin
            replay_left <= 3'd5;
        end else if (replaying) begin
            replay_left <= replay_left - 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            kept_count <= 3'd0;
        end else if (rd_valid && kept_count != 3'd5) begin
            kept_count <= kept_count + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if ((rd_valid && kept_count != 3'd5) || replaying) begin
            for (int entry = 0; entry < 4; entry++) begin
                kept_margin[entry] <= kept_margin[entry+1];
                kept_step[entry]   <= kept_step[entry+1];
                kept_state[entry]  <= kept_state[entry+1];
            end
            kept_margin[4] <= feed_margin;
            kept_step[4]   <= feed_step;
            kept_state[4]  <= feed_state;
        end
    end

    // ------------------------------------------------------------------------
    // Window of six margins
    // ------------------------------------------------------------------------

    logic [4:0] window [6];
    logic [2:0] window_fill;
    logic       window_valid;
    logic       window_last;
    logic [6:0] window_step;
    logic [5:0] window_state;

    always_ff @(posedge clk) begin
        if (start) begin
            window_fill <= 3'd0;
        end else if (feed_valid && window_fill != 3'd5) begin
            window_fill <= window_fill + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            window_valid <= 1'b0;
            window_last  <= 1'b0;
        end else begin
            window_valid <= feed_valid && (window_fill == 3'd5) && !start;
            window_last  <= feed_valid && feed_last;
        end
    end

    always_ff @(posedge clk) begin
        if (feed_valid) begin
            for (int entry = 5; entry > 0; entry--) begin
                window[entry] <= window[entry-1];
            end
            window[0]    <= feed_margin;
            window_step  <= feed_step;
            window_state <= feed_state;
        end
    end

    // Reliability of the window, registered
    logic [4:0] pair_min [3];
    logic [4:0] quad_min;
    logic [4:0] window_min;

    for (genvar pair = 0; pair < 3; pair++) begin : g_pair
        assign pair_min[pair] = (window[2*pair] < window[2*pair+1]) ? window[2*pair] : window[2*pair+1];
    end

    assign quad_min   = (pair_min[0] < pair_min[1]) ? pair_min[0] : pair_min[1];
    assign window_min = (quad_min < pair_min[2]) ? quad_min : pair_min[2];

    logic       reliability_valid;
    logic       reliability_last;
    logic [4:0] reliability;
    logic [6:0] reliability_step;
    logic [5:0] reliability_state;

    always_ff @(posedge clk) begin
        if (rst) begin
            reliability_valid <= 1'b0;
            reliability_last  <= 1'b0;
        end else begin
            reliability_valid <= window_valid;
            reliability_last  <= window_last;
        end
    end

    always_ff @(posedge clk) begin
        if (window_valid) begin
            reliability       <= window_min;
            reliability_step  <= window_step;
            reliability_state <= window_state;
        end
    end

    // ------------------------------------------------------------------------
    // Best window
    // ------------------------------------------------------------------------

    // Largest reliability wins, and the lowest step among equals
    logic       best_valid;
    logic [4:0] best_reliability;
    logic       better;

    assign better = !best_valid
                  || (reliability > best_reliability)
                  || (reliability == best_reliability && reliability_step < start_step);

    always_ff @(posedge clk) begin
        if (rst) begin
            best_valid <= 1'b0;
            done       <= 1'b0;
        end else begin
            done <= reliability_valid && reliability_last;
            if (start) begin
                best_valid <= 1'b0;
            end else if (reliability_valid) begin
                best_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reliability_valid && better) begin
            best_reliability <= reliability;
            start_step       <= reliability_step;
            start_state      <= reliability_state;
        end
    end

endmodule
