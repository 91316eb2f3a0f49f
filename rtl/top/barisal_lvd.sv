// ============================================================================
// barisal_lvd.sv: list Viterbi decoder top level
// ============================================================================

module barisal_lvd (
    input  logic        core_clk,
    input  logic        rst_n,

    input  logic        llr_valid,
    output logic        llr_ready,
    input  logic [47:0] llr_data,
    input  logic [31:0] llr_desc,
    input  logic        llr_last,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [95:0] res_data,

    input  logic        pclk,
    input  logic        presetn,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    input  logic [3:0]  pstrb,
    // pprot is ignored, and chains 32 to 34 are stitched in the layout
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  pprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    input  logic        trst_n,

    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [34:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [34:0] scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic apb_rst_n;
    logic core_in_reset_apb;

    top_reset u_reset (
        .core_clk          (core_clk),
        .rst_n             (rst_n),
        .pclk              (pclk),
        .presetn           (presetn),
        .core_rst_n        (core_rst_n),
        .apb_rst_n         (apb_rst_n),
        .core_in_reset_apb (core_in_reset_apb)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic       ctrl_valid;
    logic       ctrl_enable;
    logic [7:0] ctrl_engine_mask;
    logic [7:0] engine_holds;
    logic [7:0] engine_bist;
    logic       count_candidate;
    logic       count_error;
    logic       count_pass;
    logic       count_fail;

    // Engine 0 gives LIST_ACS for the ID register
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0][3:0] list_acs;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [7:0] id_version;
    logic [3:0] tap_version;

    top_revision u_revision (
        .id_version  (id_version),
        .tap_version (tap_version)
    );

    top_apb u_apb (
        .pclk              (pclk),
        .apb_rst_n         (apb_rst_n),
        .psel              (psel),
        .penable           (penable),
        .pwrite            (pwrite),
        .paddr             (paddr),
        .pwdata            (pwdata),
        .pstrb             (pstrb),
        .prdata            (prdata),
        .pready            (pready),
        .pslverr           (pslverr),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .core_in_reset_apb (core_in_reset_apb),
        .test_enable       (scan_en),
        .ctrl_valid        (ctrl_valid),
        .ctrl_enable       (ctrl_enable),
        .ctrl_engine_mask  (ctrl_engine_mask),
        .engine_holds      (engine_holds),
        .engine_bist       (engine_bist),
        .count_candidate   (count_candidate),
        .count_error       (count_error),
        .count_pass        (count_pass),
        .count_fail        (count_fail),
        .list_acs          (list_acs[0]),
        .id_version        (id_version)
    );

    // ------------------------------------------------------------------------
    // LLR input and de-rate-matching
    // ------------------------------------------------------------------------

    logic        beat_valid;
    logic        beat_ready;
    logic [47:0] beat_data;
    logic        beat_first;
    logic        beat_complete;
    logic [31:0] beat_descriptor;
    logic [7:0]  beat_length;
    logic [7:0]  beat_limit;
    logic        error_valid;
    logic        error_ready;
    logic [14:0] error_data;

    top_llr_in u_llr_in (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .llr_valid       (llr_valid),
        .llr_ready       (llr_ready),
        .llr_data        (llr_data),
        .llr_desc        (llr_desc),
        .llr_last        (llr_last),
        .ctrl_valid      (ctrl_valid),
        .ctrl_enable     (ctrl_enable),
        .beat_valid      (beat_valid),
        .beat_ready      (beat_ready),
        .beat_data       (beat_data),
        .beat_first      (beat_first),
        .beat_complete   (beat_complete),
        .beat_descriptor (beat_descriptor),
        .beat_length     (beat_length),
        .beat_limit      (beat_limit),
        .error_valid     (error_valid),
        .error_ready     (error_ready),
        .error_data      (error_data),
        .count_candidate (count_candidate),
        .count_error     (count_error)
    );

    logic        word_valid;
    logic        word_ready;
    logic [31:0] word_data;
    logic        word_first;
    logic        word_last;

    top_derate u_derate (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .beat_valid      (beat_valid),
        .beat_ready      (beat_ready),
        .beat_data       (beat_data),
        .beat_first      (beat_first),
        .beat_complete   (beat_complete),
        .beat_descriptor (beat_descriptor),
        .beat_length     (beat_length),
        .beat_limit      (beat_limit),
        .word_valid      (word_valid),
        .word_ready      (word_ready),
        .word_data       (word_data),
        .word_first      (word_first),
        .word_last       (word_last)
    );

    // ------------------------------------------------------------------------
    // Dispatch and load bus
    // ------------------------------------------------------------------------

    logic [7:0]       result_taken;
    logic [7:0]       ld_valid;
    logic [7:0]       ld_ready;
    logic [7:0]       ld_last;
    logic [7:0][31:0] ld_data;

    top_dispatch u_dispatch (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .word_valid   (word_valid),
        .word_ready   (word_ready),
        .word_data    (word_data),
        .word_first   (word_first),
        .word_last    (word_last),
        .ctrl_valid   (ctrl_valid),
        .engine_mask  (ctrl_engine_mask),
        .engine_bist  (engine_bist),
        .result_taken (result_taken),
        .engine_holds (engine_holds),
        .ld_valid     (ld_valid),
        .ld_ready     (ld_ready),
        .ld_last      (ld_last),
        .ld_data      (ld_data)
    );

    // ------------------------------------------------------------------------
    // Result merge
    // ------------------------------------------------------------------------

    logic [7:0]       engine_res_valid;
    logic [7:0]       engine_res_ready;
    logic [7:0][95:0] engine_res_data;

    top_result u_result (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .engine_valid (engine_res_valid),
        .engine_ready (engine_res_ready),
        .engine_data  (engine_res_data),
        .error_valid  (error_valid),
        .error_ready  (error_ready),
        .error_data   (error_data),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_data     (res_data),
        .result_taken (result_taken),
        .count_pass   (count_pass),
        .count_fail   (count_fail)
    );

    // ------------------------------------------------------------------------
    // Test access port and BIST
    // ------------------------------------------------------------------------

    logic        tlr;
    logic [8:0]  bist_ctrl;
    logic        bist_request;
    logic        bist_pending;
    logic [97:0] bist_status;

    top_tap u_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .tap_version  (tap_version),
        .tlr          (tlr),
        .bist_ctrl    (bist_ctrl),
        .bist_request (bist_request),
        .bist_pending (bist_pending),
        .bist_status  (bist_status)
    );

    logic [7:0]       bist_start;
    logic             bist_mode;
    logic             bist_abort;
    logic [7:0]       bist_busy;
    logic [7:0]       bist_done;
    logic [7:0][11:0] bist_fail;

    top_bist u_bist (
        .tck          (tck),
        .trst_n       (trst_n),
        .tlr          (tlr),
        .bist_ctrl    (bist_ctrl),
        .bist_request (bist_request),
        .bist_pending (bist_pending),
        .bist_status  (bist_status),
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .test_enable  (scan_en),
        .engine_start (bist_start),
        .engine_mode  (bist_mode),
        .engine_abort (bist_abort),
        .engine_busy  (bist_busy),
        .engine_done  (bist_done),
        .engine_fail  (bist_fail),
        .engine_bist  (engine_bist)
    );

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------

    lvd_engine u_engine_0 (
        .core_clk     (core_clk),
        .rst_n        (core_rst_n),
        .ld_valid     (ld_valid[0]),
        .ld_ready     (ld_ready[0]),
        .ld_last      (ld_last[0]),
        .ld_data      (ld_data[0]),
        .res_valid    (engine_res_valid[0]),
        .res_ready    (engine_res_ready[0]),
        .res_data     (engine_res_data[0]),
        .bist_start   (bist_start[0]),
        .bist_mode    (bist_mode),
        .bist_abort   (bist_abort),
        .bist_busy    (bist_busy[0]),
        .bist_done    (bist_done[0]),
        .bist_fail    (bist_fail[0]),
        .res_list_acs (list_acs[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:0]),
        .scan_out     (scan_out[3:0])
    );

    lvd_engine u_engine_1 (
        .core_clk     (core_clk),
        .rst_n        (core_rst_n),
        .ld_valid     (ld_valid[1]),
        .ld_ready     (ld_ready[1]),
        .ld_last      (ld_last[1]),
        .ld_data      (ld_data[1]),
        .res_valid    (engine_res_valid[1]),
        .res_ready    (engine_res_ready[1]),
        .res_data     (engine_res_data[1]),
        .bist_start   (bist_start[1]),
        .bist_mode    (bist_mode),
        .bist_abort   (bist_abort),
        .bist_busy    (bist_busy[1]),
        .bist_done    (bist_done[1]),
        .bist_fail    (bist_fail[1]),
        .res_list_acs (list_acs[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:4]),
        .scan_out     (scan_out[7:4])
    );

    lvd_engine u_engine_2 (
        .core_clk     (core_clk),
        .rst_n        (core_rst_n),
        .ld_valid     (ld_valid[2]),
        .ld_ready     (ld_ready[2]),
        .ld_last      (ld_last[2]),
        .ld_data      (ld_data[2]),
        .res_valid    (engine_res_valid[2]),
        .res_ready    (engine_res_ready[2]),
        .res_data     (engine_res_data[2]),
        .bist_start   (bist_start[2]),
        .bist_mode    (bist_mode),
        .bist_abort   (bist_abort),
        .bist_busy    (bist_busy[2]),
        .bist_done    (bist_done[2]),
        .bist_fail    (bist_fail[2]),
        .res_list_acs (list_acs[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:8]),
        .scan_out     (scan_out[11:8])
    );

    lvd_engine u_engine_3 (
        .core_clk     (core_clk),
        .rst_n        (core_rst_n),
        .ld_valid     (ld_valid[3]),
        .ld_ready     (ld_ready[3]),
        .ld_last      (ld_last[3]),
        .ld_data      (ld_data[3]),
        .res_valid    (engine_res_valid[3]),
        .res_ready    (engine_res_ready[3]),
        .res_data     (engine_res_data[3]),
        .bist_start   (bist_start[3]),
        .bist_mode    (bist_mode),
        .bist_abort   (bist_abort),
        .bist_busy    (bist_busy[3]),
        .bist_done    (bist_done[3]),
        .bist_fail    (bist_fail[3]),
        .res_list_acs (list_acs[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:12]),
        .scan_out     (scan_out[15:12])
    );

    lvd_engine u_engine_4 (
        .core_clk     (core_clk),
        .rst_n        (core_rst_n),
        .ld_valid     (ld_valid[4]),
        .ld_ready     (ld_ready[4]),
        .ld_last      (ld_last[4]),
        .ld_data      (ld_data[4]),
        .res_valid    (engine_res_valid[4]),
        .res_ready    (engine_res_ready[4]),
        .res_data     (engine_res_data[4]),
        .bist_start   (bist_start[4]),
        .bist_mode    (bist_mode),
        .bist_abort   (bist_abort),
        .bist_busy    (bist_busy[4]),
        .bist_done    (bist_done[4]),
        .bist_fail    (bist_fail[4]),
        .res_list_acs (list_acs[4]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[19:16]),
        .scan_out     (scan_out[19:16])
    );

    lvd_engine u_engine_5 (
        .core_clk     (core_clk),
        .rst_n        (core_rst_n),
        .ld_valid     (ld_valid[5]),
        .ld_ready     (ld_ready[5]),
        .ld_last      (ld_last[5]),
        .ld_data      (ld_data[5]),
        .res_valid    (engine_res_valid[5]),
        .res_ready    (engine_res_ready[5]),
        .res_data     (engine_res_data[5]),
        .bist_start   (bist_start[5]),
        .bist_mode    (bist_mode),
        .bist_abort   (bist_abort),
        .bist_busy    (bist_busy[5]),
        .bist_done    (bist_done[5]),
        .bist_fail    (bist_fail[5]),
        .res_list_acs (list_acs[5]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[23:20]),
        .scan_out     (scan_out[23:20])
    );

    lvd_engine u_engine_6 (
        .core_clk     (core_clk),
        .rst_n        (core_rst_n),
        .ld_valid     (ld_valid[6]),
        .ld_ready     (ld_ready[6]),
        .ld_last      (ld_last[6]),
        .ld_data      (ld_data[6]),
        .res_valid    (engine_res_valid[6]),
        .res_ready    (engine_res_ready[6]),
        .res_data     (engine_res_data[6]),
        .bist_start   (bist_start[6]),
        .bist_mode    (bist_mode),
        .bist_abort   (bist_abort),
        .bist_busy    (bist_busy[6]),
        .bist_done    (bist_done[6]),
        .bist_fail    (bist_fail[6]),
        .res_list_acs (list_acs[6]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[27:24]),
        .scan_out     (scan_out[27:24])
    );

    lvd_engine u_engine_7 (
        .core_clk     (core_clk),
        .rst_n        (core_rst_n),
        .ld_valid     (ld_valid[7]),
        .ld_ready     (ld_ready[7]),
        .ld_last      (ld_last[7]),
        .ld_data      (ld_data[7]),
        .res_valid    (engine_res_valid[7]),
        .res_ready    (engine_res_ready[7]),
        .res_data     (engine_res_data[7]),
        .bist_start   (bist_start[7]),
        .bist_mode    (bist_mode),
        .bist_abort   (bist_abort),
        .bist_busy    (bist_busy[7]),
        .bist_done    (bist_done[7]),
        .bist_fail    (bist_fail[7]),
        .res_list_acs (list_acs[7]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[31:28]),
        .scan_out     (scan_out[31:28])
    );

    // The top's own chains 32 to 34 are stitched in the layout
    assign scan_out[34:32] = 3'b000;

endmodule
