// ============================================================================
// xcheck_top_tb.sv: top control outputs known after each reset
// ============================================================================

module xcheck_top_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD_NS = 1.111;
    localparam real APB_PERIOD_NS  = 5.0;
    localparam real TAP_PERIOD_NS  = 40.0;
    localparam int  RESET_CYCLES   = 8;
    localparam int  CHECK_CYCLES   = 200;
    localparam int  REPORT_LIMIT   = 10;

    localparam logic [11:0] CTRL_ADDRESS   = 12'h004;
    localparam logic [11:0] UNUSED_ADDRESS = 12'h100;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        core_clk = 1'b0;
    logic        rst_n;
    logic        llr_valid;
    logic        llr_ready;
    logic [47:0] llr_data;
    logic [31:0] llr_desc;
    logic        llr_last;
    logic        res_valid;
    logic        res_ready;
    logic [95:0] res_data;
    logic        pclk = 1'b0;
    logic        presetn;
    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [11:0] paddr;
    logic [31:0] pwdata;
    logic [3:0]  pstrb;
    logic [2:0]  pprot;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        tck = 1'b0;
    logic        tms;
    logic        tdi;
    logic        tdo;
    logic        trst_n;
    logic        scan_en;
    logic [34:0] scan_in;
    logic [34:0] scan_out;

    barisal_lvd dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .llr_valid (llr_valid),
        .llr_ready (llr_ready),
        .llr_data  (llr_data),
        .llr_desc  (llr_desc),
        .llr_last  (llr_last),
        .res_valid (res_valid),
        .res_ready (res_ready),
        .res_data  (res_data),
        .pclk      (pclk),
        .presetn   (presetn),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .paddr     (paddr),
        .pwdata    (pwdata),
        .pstrb     (pstrb),
        .pprot     (pprot),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .tck       (tck),
        .tms       (tms),
        .tdi       (tdi),
        .tdo       (tdo),
        .trst_n    (trst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;
    always #(APB_PERIOD_NS / 2.0)  pclk     = !pclk;
    always #(TAP_PERIOD_NS / 2.0)  tck      = !tck;

    // ========================================================================
    // Control output checks
    // ========================================================================
    // Each output is sampled on the falling edge of its own clock, from the
    // end of the power-up reset on, through the later resets too.
    bit    checking = 1'b0;
    string phase    = "power-up reset";
    int    unknown_count;
    int    core_samples;
    int    apb_samples;
    int    tap_samples;

    function automatic void report_unknown(input string outputs);
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT) begin
            $display("xcheck: %s, %0t: %s", phase, $realtime, outputs);
        end
    endfunction

    always @(negedge core_clk) begin
        if (checking) begin
            core_samples++;
            if ($isunknown({llr_ready, res_valid})) begin
                report_unknown($sformatf("llr_ready=%b res_valid=%b", llr_ready, res_valid));
            end
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            apb_samples++;
            if ($isunknown({pready, pslverr})) begin
                report_unknown($sformatf("pready=%b pslverr=%b", pready, pslverr));
            end
        end
    end

    always @(negedge tck) begin
        if (checking) begin
            tap_samples++;
            if ($isunknown(tdo)) begin
                report_unknown($sformatf("tdo=%b", tdo));
            end
        end
    end

    // ========================================================================
    // Bus activity
    // ========================================================================

    task automatic apb_read(input logic [11:0] address);
        @(negedge pclk);
        psel    = 1'b1;
        paddr   = address;
        @(negedge pclk);
        penable = 1'b1;
        do @(negedge pclk); while (!pready);
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    task automatic tap_step(input logic mode_select, input logic data_in);
        @(negedge tck);
        tms = mode_select;
        tdi = data_in;
    endtask

    // From Run-Test/Idle, shift the 32 bits of IDCODE out and return
    task automatic tap_read_idcode();
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        repeat (31) tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
    endtask

    // After each reset: APB reads of a register and of an unused address
    // (pslverr high), an IDCODE shift, then idle to the end of the window
    task automatic check_window(input string name);
        phase = name;
        fork
            begin
                apb_read(CTRL_ADDRESS);
                apb_read(UNUSED_ADDRESS);
            end
            begin
                tap_step(1'b1, 1'b0);
                tap_step(1'b0, 1'b0);
                tap_read_idcode();
            end
        join
        repeat (CHECK_CYCLES) @(negedge tck);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        $timeformat(-9, 3, " ns", 0);
        rst_n     = 1'b0;
        presetn   = 1'b0;
        trst_n    = 1'b0;
        llr_valid = 1'b0;
        llr_data  = '0;
        llr_desc  = '0;
        llr_last  = 1'b0;
        res_ready = 1'b1;
        psel      = 1'b0;
        penable   = 1'b0;
        pwrite    = 1'b0;
        paddr     = '0;
        pwdata    = '0;
        pstrb     = '0;
        pprot     = '0;
        tms       = 1'b1;
        tdi       = 1'b0;
        scan_en   = 1'b0;
        scan_in   = '0;

        // Power-up, all domains together
        repeat (RESET_CYCLES) @(negedge tck);
        trst_n  = 1'b1;
        presetn = 1'b1;
        rst_n   = 1'b1;
        checking = 1'b1;
        check_window("after power-up reset");

        // Each domain alone
        phase = "in core reset";
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge core_clk);
        rst_n = 1'b1;
        check_window("after core reset");

        phase = "in APB reset";
        presetn = 1'b0;
        repeat (RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
        check_window("after APB reset");

        phase = "in TAP reset";
        trst_n = 1'b0;
        repeat (2) @(negedge tck);
        trst_n = 1'b1;
        check_window("after TAP reset");

        checking = 1'b0;
        if (unknown_count == 0) begin
            $display("xcheck: PASS (0 unknown control outputs over %0d tck cycles after each reset, barisal_lvd; %0d core, %0d APB, %0d TAP samples)",
                     CHECK_CYCLES, core_samples, apb_samples, tap_samples);
        end else begin
            $display("xcheck: FAIL (%0d unknown control output samples of %0d, barisal_lvd)",
                     unknown_count, core_samples + apb_samples + tap_samples);
            $error("unknown control output after reset");
        end
        $finish;
    end

endmodule
