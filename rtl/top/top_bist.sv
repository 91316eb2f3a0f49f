// ============================================================================
// top_bist.sv: BIST control and status between tck and core
// ============================================================================

module top_bist (
    input  logic             tck,
    input  logic             trst_n,
    input  logic             tlr,
    input  logic [8:0]       bist_ctrl,
    input  logic             bist_request,
    output logic             bist_pending,
    output logic [97:0]      bist_status,

    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             test_enable,

    output logic [7:0]       engine_start,
    output logic             engine_mode,
    output logic             engine_abort,
    input  logic [7:0]       engine_busy,
    input  logic [7:0]       engine_done,
    input  logic [7:0][11:0] engine_fail,
    output logic [7:0]       engine_bist
);

    // ------------------------------------------------------------------------
    // TAP side
    // ------------------------------------------------------------------------

    logic        start_toggle;
    logic        status_toggle;
    logic        status_toggle_tck;
    logic        status_ack;
    logic [1:0]  status_warm;
    logic        status_follow;
    logic [98:0] status_shadow;
    logic        status_capture;
    logic        status_match;

    lvd_sync #(
        .STAGES (2)
    ) u_status_toggle_sync (
        .clk      (tck),
        .async_in (status_toggle),
        .sync_out (status_toggle_tck)
    );

    assign status_follow  = status_warm != 2'd3;
    assign status_capture = !status_follow && (status_toggle_tck != status_ack);
    assign status_match   = bist_pending && (status_shadow[98] == start_toggle) && status_shadow[0];

    // A streamed status is taken only when it carries this run's toggle and
    // shows done. An earlier run's pass is never reported for this run.
    // The first three tck cycles after trst_n only take up the toggle. The
    // synchronizer may hold a stale value from a stopped tck, and it needs
    // two of them to fill.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            start_toggle  <= 1'b0;
            bist_pending  <= 1'b0;
            bist_status   <= 98'd0;
            status_ack    <= 1'b0;
            status_warm   <= 2'd0;
        end else begin
            if (status_follow) begin
                status_warm <= status_warm + 2'd1;
            end
            if (status_follow || status_capture) begin
                status_ack <= status_toggle_tck;
            end
            if (tlr) begin
                bist_pending <= 1'b0;
                bist_status  <= 98'd0;
            end else if (bist_request) begin
                start_toggle <= !start_toggle;
                bist_pending <= 1'b1;
                bist_status  <= 98'd0;
            end else if (status_capture && status_match) begin
                bist_pending <= 1'b0;
                bist_status  <= status_shadow[97:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Core side detector
    // ------------------------------------------------------------------------

    // The toggle takes one stage more than the Test-Logic-Reset level, and a
    // TAP reset is seen no later than the toggle change that it causes. The
    // copy follows the toggle during either reset, and neither release looks
    // like a start.
    logic start_toggle_core;
    logic tlr_core;
    logic toggle_copy;
    logic start;

    lvd_sync #(
        .STAGES (3)
    ) u_start_toggle_sync (
        .clk      (core_clk),
        .async_in (start_toggle),
        .sync_out (start_toggle_core)
    );

    lvd_sync #(
        .STAGES (2)
    ) u_tlr_sync (
        .clk      (core_clk),
        .async_in (tlr),
        .sync_out (tlr_core)
    );

    assign start = core_rst_n && !tlr_core && (start_toggle_core != toggle_copy);

    always_ff @(posedge core_clk) begin
        if (!core_rst_n || tlr_core || start) begin
            toggle_copy <= start_toggle_core;
        end
    end

    // ------------------------------------------------------------------------
    // Engine boundary
    // ------------------------------------------------------------------------

    // Two register stages each way: one in the bay, one beside the engine
    logic [7:0]       start_bay;
    logic             mode_bay;
    logic             abort_bay;
    logic [7:0]       busy_port;
    logic [7:0]       done_port;
    logic [7:0]       busy_bay;
    logic [7:0]       done_bay;
    logic [7:0][11:0] fail_port;
    logic [7:0]       run_mask;
    logic [7:0]       ended;
    logic             run_mode;
    logic             done;
    logic             abort;
    logic [7:0][11:0] fails;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            start_bay    <= 8'd0;
            mode_bay     <= 1'b0;
            abort_bay    <= 1'b0;
            engine_start <= 8'd0;
            engine_mode  <= 1'b0;
            engine_abort <= 1'b0;
            busy_port    <= 8'd0;
            done_port    <= 8'd0;
            busy_bay     <= 8'd0;
            done_bay     <= 8'd0;
        end else begin
            start_bay    <= start ? bist_ctrl[7:0] : 8'd0;
            mode_bay     <= start ? bist_ctrl[8] : run_mode;
            abort_bay    <= tlr_core;
            engine_start <= start_bay;
            engine_mode  <= mode_bay;
            engine_abort <= abort_bay;
            busy_port    <= engine_busy;
            done_port    <= engine_done;
            busy_bay     <= busy_port;
            done_bay     <= done_port;
        end
    end

    // Fail flags move only while an engine runs
    logic fail_clk;

    lvd_clock_gate u_fail_gate (
        .clk         (core_clk),
        .enable      ((busy_port != 8'd0) || (engine_busy != 8'd0) || !core_rst_n),
        .test_enable (test_enable),
        .gated_clk   (fail_clk)
    );

    always_ff @(posedge fail_clk) begin
        if (!core_rst_n) begin
            fail_port <= '0;
        end else begin
            fail_port <= engine_fail;
        end
    end

    assign engine_bist = (run_mask & ~ended) | busy_bay;

    // ------------------------------------------------------------------------
    // Run status
    // ------------------------------------------------------------------------

    logic run_clk;
    logic run_event;
    logic run_complete;

    assign run_event    = !core_rst_n || start || (done_bay != 8'd0) || (!done && (tlr_core || run_complete))
                       || (tlr_core && (run_mask != 8'd0));
    assign run_complete = ((ended | ~run_mask) == 8'hff);

    lvd_clock_gate u_run_gate (
        .clk         (core_clk),
        .enable      (run_event),
        .test_enable (test_enable),
        .gated_clk   (run_clk)
    );

    // A core reset leaves done and abort set, tagged with the current toggle
    // copy. A run cut short or swallowed by the reset then reports an abort.
    always_ff @(posedge run_clk) begin
        if (!core_rst_n) begin
            run_mask <= 8'd0;
            ended    <= 8'd0;
            run_mode <= 1'b0;
            done     <= 1'b1;
            abort    <= 1'b1;
            fails    <= '0;
        end else if (tlr_core) begin
            run_mask <= 8'd0;
            if (!done) begin
                done  <= 1'b1;
                abort <= 1'b1;
            end
        end else if (start) begin
            run_mask <= bist_ctrl[7:0];
            ended    <= 8'd0;
            run_mode <= bist_ctrl[8];
            done     <= 1'b0;
            abort    <= 1'b0;
            fails    <= '0;
        end else begin
            for (int engine = 0; engine < 8; engine++) begin
                if (done_bay[engine] && run_mask[engine] && !ended[engine]) begin
                    ended[engine] <= 1'b1;
                    fails[engine] <= fail_port[engine];
                end
            end
            if (!done && run_complete) begin
                done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status stream to the TAP
    // ------------------------------------------------------------------------

    // The same handshake as top_cdc_bus. After a core reset the first load
    // waits 256 core cycles, which cover six tck cycles.
    logic       status_ack_core;
    logic [8:0] status_settle;
    logic       status_load;

    lvd_sync #(
        .STAGES (2)
    ) u_status_ack_sync (
        .clk      (core_clk),
        .async_in (status_ack),
        .sync_out (status_ack_core)
    );

    assign status_load = (status_settle == 9'd256) && (status_ack_core == status_toggle);

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            status_settle <= 9'd0;
            status_toggle <= 1'b0;
        end else begin
            if (status_settle != 9'd256) begin
                status_settle <= status_settle + 9'd1;
            end
            if (status_load) begin
                status_toggle <= !status_toggle;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst_n && status_load) begin
            status_shadow <= {toggle_copy, fails, abort, done};
        end
    end

endmodule
