// ============================================================================
// xcheck_engine_tb.sv: engine control outputs known after reset
// ============================================================================

module xcheck_engine_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CLOCK_PERIOD_NS = 1.111;
    localparam int  RESET_CYCLES    = 8;
    localparam int  CHECK_CYCLES    = 200;
    localparam int  REPORT_LIMIT    = 10;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        core_clk = 1'b0;
    logic        rst_n;
    logic        ld_valid;
    logic        ld_ready;
    logic        ld_last;
    logic [31:0] ld_data;
    logic        res_valid;
    logic        res_ready;
    logic [95:0] res_data;
    logic        bist_start;
    logic        bist_mode;
    logic        bist_abort;
    logic        bist_busy;
    logic        bist_done;
    logic [11:0] bist_fail;
    logic [3:0]  res_list_acs;
    logic        scan_en;
    logic [3:0]  scan_in;
    logic [3:0]  scan_out;

    lvd_engine dut (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .ld_valid     (ld_valid),
        .ld_ready     (ld_ready),
        .ld_last      (ld_last),
        .ld_data      (ld_data),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_data     (res_data),
        .bist_start   (bist_start),
        .bist_mode    (bist_mode),
        .bist_abort   (bist_abort),
        .bist_busy    (bist_busy),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail),
        .res_list_acs (res_list_acs),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    always #(CLOCK_PERIOD_NS / 2.0) core_clk = !core_clk;

    // ========================================================================
    // Control output check
    // ========================================================================

    int unknown_count = 0;
    int checked_cycles = 0;

    task automatic check_outputs(input string phase, input int cycles);
        repeat (cycles) begin
            @(negedge core_clk);
            checked_cycles++;
            if ($isunknown({ld_ready, res_valid, bist_busy, bist_done, bist_fail})) begin
                unknown_count++;
                if (unknown_count <= REPORT_LIMIT) begin
                    $display("xcheck: %s, %0t: ld_ready=%b res_valid=%b bist_busy=%b bist_done=%b bist_fail=%b",
                             phase, $realtime, ld_ready, res_valid, bist_busy, bist_done, bist_fail);
                end
            end
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    // Every flop starts unknown. The second reset comes with a BIST run
    // pending, so that the reset values of the BIST outputs are also seen
    // from a known, nonzero state.
    initial begin
        $timeformat(-9, 3, " ns", 0);
        rst_n      = 1'b0;
        ld_valid   = 1'b0;
        ld_last    = 1'b0;
        ld_data    = '0;
        res_ready  = 1'b1;
        bist_start = 1'b0;
        bist_mode  = 1'b0;
        bist_abort = 1'b0;
        scan_en    = 1'b0;
        scan_in    = '0;

        repeat (RESET_CYCLES) @(negedge core_clk);
        rst_n = 1'b1;
        check_outputs("after power-up reset", CHECK_CYCLES);

        bist_start = 1'b1;
        check_outputs("BIST start", 1);
        bist_start = 1'b0;
        check_outputs("BIST running", 20);
        rst_n = 1'b0;
        check_outputs("in core reset", RESET_CYCLES);
        rst_n = 1'b1;
        check_outputs("after core reset", CHECK_CYCLES);

        if (unknown_count == 0) begin
            $display("xcheck: PASS (0 unknown control outputs over %0d cycles after each reset, lvd_engine)",
                     CHECK_CYCLES);
        end else begin
            $display("xcheck: FAIL (%0d of %0d cycles with an unknown control output, lvd_engine)",
                     unknown_count, checked_cycles);
            $error("unknown control output after reset");
        end
        $finish;
    end

endmodule
