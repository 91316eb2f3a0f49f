// ============================================================================
// lvd_engine.sv: list Viterbi decoder engine, hard partition
// ============================================================================

module lvd_engine #(
    parameter int LIST_ACS = 8
) (
    input  logic         core_clk,
    input  logic         rst_n,

    input  logic         ld_valid,
    output logic         ld_ready,
    input  logic         ld_last,
    input  logic [31:0]  ld_data,

    output logic         res_valid,
    input  logic         res_ready,
    output logic [95:0]  res_data,

    input  logic         bist_start,
    input  logic         bist_mode,
    input  logic         bist_abort,
    output logic         bist_busy,
    output logic         bist_done,
    output logic [11:0]  bist_fail,

    output logic [3:0]   res_list_acs,

    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic        rst;
    logic        ld_valid_q;
    logic        ld_last_q;
    logic [31:0] ld_data_q;
    logic        ld_ready_q;
    logic        bist_start_q;
    logic        bist_mode_q;
    logic        bist_abort_q;

    always_ff @(posedge core_clk) begin
        rst <= !rst_n;
    end

    always_ff @(posedge core_clk) begin
        if (rst) begin
            ld_valid_q   <= 1'b0;
            ld_ready_q   <= 1'b0;
            bist_start_q <= 1'b0;
            bist_abort_q <= 1'b0;
        end else begin
            ld_valid_q   <= ld_valid;
            ld_ready_q   <= ld_ready;
            bist_start_q <= bist_start;
            bist_abort_q <= bist_abort;
        end
    end

    always_ff @(posedge core_clk) begin
        ld_last_q   <= ld_last;
        ld_data_q   <= ld_data;
        bist_mode_q <= bist_mode;
    end

    // ld_ready_q holds the ready that the word in ld_data_q was offered with
    logic ld_word_valid;

    assign ld_word_valid = ld_valid_q && ld_ready_q;

    // The chains are stitched in layout, which reconnects scan_out
    assign scan_out     = 4'd0;
    assign res_list_acs = 4'(LIST_ACS);

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic array_clk;
    logic backend_clk;
    logic bist_clk;
    logic load_clk;
    logic pipe_active;
    logic backend_active;
    logic bist_active;
    logic push;

    lvd_clock_gate u_gate_array (
        .clk         (core_clk),
        .enable      (rst || pipe_active || bist_active),
        .test_enable (scan_en),
        .gated_clk   (array_clk)
    );

    lvd_clock_gate u_gate_backend (
        .clk         (core_clk),
        .enable      (rst || backend_active),
        .test_enable (scan_en),
        .gated_clk   (backend_clk)
    );

    lvd_clock_gate u_gate_bist (
        .clk         (core_clk),
        .enable      (rst || bist_active),
        .test_enable (scan_en),
        .gated_clk   (bist_clk)
    );

    lvd_clock_gate u_gate_load (
        .clk         (core_clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic [7:0]   push_addr;
    logic [29:0]  push_data;
    logic         push_last;
    logic [2:0]   queue_count;
    logic         load_done;
    logic         fetch_start;
    logic         fetch_half;
    logic [6:0]   fetch_k;
    logic [6:0]   fetch_first_step;
    logic [7:0]   fetch_steps;
    logic [2:0]   shift;
    logic         pass_start;
    logic         pass_list;
    logic [6:0]   pass_k;
    logic [6:0]   pass_first_step;
    logic [5:0]   pass_start_state;
    logic         best_valid;
    logic [5:0]   best_state;
    logic         list_valid;
    logic [39:0]  list_metric;
    logic         startsel_start;
    logic [6:0]   startsel_k;
    logic [5:0]   startsel_best_state;
    logic         startsel_done;
    logic [6:0]   startsel_step;
    logic [5:0]   startsel_state;
    logic         traceback_start;
    logic [6:0]   traceback_k;
    logic [6:0]   traceback_step;
    logic [5:0]   traceback_state;
    logic         traceback_done;
    logic         crc_start;
    logic [6:0]   crc_k;
    logic [15:0]  crc_mask;
    logic [5:0]   crc_tag;
    logic [39:0]  crc_list_metric;
    logic         result_valid;
    logic [95:0]  result_data;
    logic         result_ready;
    logic         mbist_start;
    logic         mbist_mode;
    logic         mbist_abort;
    logic         mbist_busy;
    logic         mbist_done;
    logic [11:0]  mbist_fail;

    eng_ctrl u_ctrl (
        .clk                 (core_clk),
        .rst                 (rst),
        .ld_word_valid       (ld_word_valid),
        .ld_word             (ld_data_q),
        .ld_word_last        (ld_last_q),
        .ld_ready            (ld_ready),
        .push                (push),
        .push_addr           (push_addr),
        .push_data           (push_data),
        .push_last           (push_last),
        .queue_count         (queue_count),
        .load_done           (load_done),
        .fetch_start         (fetch_start),
        .fetch_half          (fetch_half),
        .fetch_k             (fetch_k),
        .fetch_first_step    (fetch_first_step),
        .fetch_steps         (fetch_steps),
        .shift               (shift),
        .pass_start          (pass_start),
        .pass_list           (pass_list),
        .pass_k              (pass_k),
        .pass_first_step     (pass_first_step),
        .pass_start_state    (pass_start_state),
        .best_valid          (best_valid),
        .best_state          (best_state),
        .list_valid          (list_valid),
        .list_metric         (list_metric),
        .startsel_start      (startsel_start),
        .startsel_k          (startsel_k),
        .startsel_best_state (startsel_best_state),
        .startsel_done       (startsel_done),
        .startsel_step       (startsel_step),
        .startsel_state      (startsel_state),
        .traceback_start     (traceback_start),
        .traceback_k         (traceback_k),
        .traceback_step      (traceback_step),
        .traceback_state     (traceback_state),
        .traceback_done      (traceback_done),
        .crc_start           (crc_start),
        .crc_k               (crc_k),
        .crc_mask            (crc_mask),
        .crc_tag             (crc_tag),
        .crc_list_metric     (crc_list_metric),
        .result_valid        (result_valid),
        .result_data         (result_data),
        .result_ready        (result_ready),
        .res_valid           (res_valid),
        .res_ready           (res_ready),
        .res_data            (res_data),
        .bist_request        (bist_start_q),
        .bist_request_mode   (bist_mode_q),
        .bist_request_abort  (bist_abort_q),
        .mbist_start         (mbist_start),
        .mbist_mode          (mbist_mode),
        .mbist_abort         (mbist_abort),
        .mbist_busy          (mbist_busy),
        .mbist_done          (mbist_done),
        .mbist_fail          (mbist_fail),
        .bist_busy           (bist_busy),
        .bist_done           (bist_done),
        .bist_fail           (bist_fail),
        .backend_active      (backend_active),
        .bist_active         (bist_active)
    );

    // ------------------------------------------------------------------------
    // Soft buffer and branch metrics
    // ------------------------------------------------------------------------

    logic         bm_pop;
    logic         bm_ready;
    logic [47:0]  branch_metrics;
    logic         soft_valid;
    logic [29:0]  soft_data;

    logic         bist_en;
    logic         bist_sb_ce;
    logic         bist_sb_we;
    logic [7:0]   bist_sb_addr;
    logic [31:0]  bist_sb_wdata;
    logic [31:0]  bist_sb_rdata;
    logic         bist_rf_ren;
    logic [4:0]   bist_rf_raddr;
    logic         bist_rf_wen;
    logic [4:0]   bist_rf_waddr;
    logic [45:0]  bist_rf_wdata;
    logic [8*46-1:0] bist_rf_rdata;
    logic         bist_sv_ce;
    logic         bist_sv_we;
    logic [7:0]   bist_sv_addr;
    logic [127:0] bist_sv_wdata;
    logic [3*128-1:0] bist_sv_rdata;

    eng_softbuf u_softbuf (
        .clk              (core_clk),
        .load_clk         (load_clk),
        .rst              (rst),
        .push             (push),
        .push_addr        (push_addr),
        .push_data        (push_data),
        .push_last        (push_last),
        .queue_count      (queue_count),
        .load_done        (load_done),
        .fetch_start      (fetch_start),
        .fetch_half       (fetch_half),
        .fetch_k          (fetch_k),
        .fetch_first_step (fetch_first_step),
        .fetch_steps      (fetch_steps),
        .bm_pop           (bm_pop),
        .soft_valid       (soft_valid),
        .soft_data        (soft_data),
        .bist_en          (bist_en),
        .bist_ce          (bist_sb_ce),
        .bist_we          (bist_sb_we),
        .bist_addr        (bist_sb_addr),
        .bist_wdata       (bist_sb_wdata),
        .sb_rdata         (bist_sb_rdata)
    );

    eng_bmu u_bmu (
        .clk            (core_clk),
        .rst            (rst),
        .soft_valid     (soft_valid),
        .soft_data      (soft_data),
        .shift          (shift),
        .bm_ready       (bm_ready),
        .bm_pop         (bm_pop),
        .branch_metrics (branch_metrics)
    );

    // ------------------------------------------------------------------------
    // ACS array
    // ------------------------------------------------------------------------

    logic                   dec_valid;
    logic                   dec_list;
    logic [6:0]             dec_step;
    logic [2:0]             dec_slot;
    logic                   dec_half;
    logic [LIST_ACS*12-1:0] dec_data;

    eng_trellis #(
        .LIST_ACS (LIST_ACS)
    ) u_trellis (
        .clk              (core_clk),
        .array_clk        (array_clk),
        .rst              (rst),
        .pass_start       (pass_start),
        .pass_list        (pass_list),
        .pass_k           (pass_k),
        .pass_first_step  (pass_first_step),
        .pass_start_state (pass_start_state),
        .pipe_active      (pipe_active),
        .bm_ready         (bm_ready),
        .bm_pop           (bm_pop),
        .branch_metrics   (branch_metrics),
        .dec_valid        (dec_valid),
        .dec_list         (dec_list),
        .dec_step         (dec_step),
        .dec_slot         (dec_slot),
        .dec_half         (dec_half),
        .dec_data         (dec_data),
        .best_valid       (best_valid),
        .best_state       (best_state),
        .list_valid       (list_valid),
        .list_metric      (list_metric),
        .bist_en          (bist_en),
        .bist_ren         (bist_rf_ren),
        .bist_raddr       (bist_rf_raddr),
        .bist_wen         (bist_rf_wen),
        .bist_waddr       (bist_rf_waddr),
        .bist_wdata       (bist_rf_wdata),
        .bank_rdata       (bist_rf_rdata)
    );

    // ------------------------------------------------------------------------
    // Survivor memory and its readers
    // ------------------------------------------------------------------------

    logic         sv_rd_req;
    logic [7:0]   sv_rd_row;
    logic         sv_rd_gnt;
    logic         sv_rd_valid;
    logic [383:0] sv_rd_data;
    logic         startsel_rd_req;
    logic [7:0]   startsel_rd_row;
    logic         startsel_rd_gnt;
    logic         startsel_rd_valid;
    logic [383:0] startsel_rd_data;
    logic         traceback_rd_req;
    logic [7:0]   traceback_rd_row;
    logic         traceback_rd_gnt;
    logic         traceback_rd_valid;
    logic [383:0] traceback_rd_data;
    logic [4*80-1:0] paths;

    eng_survivor #(
        .LIST_ACS (LIST_ACS)
    ) u_survivor (
        .clk        (core_clk),
        .rst        (rst),
        .dec_valid  (dec_valid),
        .dec_list   (dec_list),
        .dec_step   (dec_step),
        .dec_slot   (dec_slot),
        .dec_half   (dec_half),
        .dec_data   (dec_data),
        .rd_req     (sv_rd_req),
        .rd_row     (sv_rd_row),
        .rd_gnt     (sv_rd_gnt),
        .rd_valid   (sv_rd_valid),
        .rd_data    (sv_rd_data),
        .bist_en    (bist_en),
        .bist_ce    (bist_sv_ce),
        .bist_we    (bist_sv_we),
        .bist_addr  (bist_sv_addr),
        .bist_wdata (bist_sv_wdata),
        .bist_rdata (bist_sv_rdata)
    );

    eng_survivor_arb u_survivor_arb (
        .clk                (core_clk),
        .rst                (rst),
        .startsel_rd_req    (startsel_rd_req),
        .startsel_rd_row    (startsel_rd_row),
        .startsel_rd_gnt    (startsel_rd_gnt),
        .startsel_rd_valid  (startsel_rd_valid),
        .startsel_rd_data   (startsel_rd_data),
        .traceback_rd_req   (traceback_rd_req),
        .traceback_rd_row   (traceback_rd_row),
        .traceback_rd_gnt   (traceback_rd_gnt),
        .traceback_rd_valid (traceback_rd_valid),
        .traceback_rd_data  (traceback_rd_data),
        .rd_req             (sv_rd_req),
        .rd_row             (sv_rd_row),
        .rd_gnt             (sv_rd_gnt),
        .rd_valid           (sv_rd_valid),
        .rd_data            (sv_rd_data)
    );

    eng_startsel u_startsel (
        .clk         (core_clk),
        .rst         (rst),
        .start       (startsel_start),
        .k           (startsel_k),
        .best_state  (startsel_best_state),
        .rd_req      (startsel_rd_req),
        .rd_row      (startsel_rd_row),
        .rd_gnt      (startsel_rd_gnt),
        .rd_valid    (startsel_rd_valid),
        .rd_data     (startsel_rd_data),
        .done        (startsel_done),
        .start_step  (startsel_step),
        .start_state (startsel_state)
    );

    eng_traceback u_traceback (
        .clk         (backend_clk),
        .rst         (rst),
        .start       (traceback_start),
        .k           (traceback_k),
        .start_step  (traceback_step),
        .start_state (traceback_state),
        .rd_req      (traceback_rd_req),
        .rd_row      (traceback_rd_row),
        .rd_gnt      (traceback_rd_gnt),
        .rd_valid    (traceback_rd_valid),
        .rd_data     (traceback_rd_data),
        .done        (traceback_done),
        .paths       (paths)
    );

    eng_crc u_crc (
        .clk          (backend_clk),
        .rst          (rst),
        .start        (crc_start),
        .k            (crc_k),
        .mask         (crc_mask),
        .tag          (crc_tag),
        .paths        (paths),
        .list_metric  (crc_list_metric),
        .result_valid (result_valid),
        .result_data  (result_data),
        .result_ready (result_ready)
    );

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    eng_mbist u_mbist (
        .clk      (bist_clk),
        .rst      (rst),
        .start    (mbist_start),
        .mode     (mbist_mode),
        .abort    (mbist_abort),
        .busy     (mbist_busy),
        .done     (mbist_done),
        .fail     (mbist_fail),
        .bist_en  (bist_en),
        .sb_ce    (bist_sb_ce),
        .sb_we    (bist_sb_we),
        .sb_addr  (bist_sb_addr),
        .sb_wdata (bist_sb_wdata),
        .sb_rdata (bist_sb_rdata),
        .rf_ren   (bist_rf_ren),
        .rf_raddr (bist_rf_raddr),
        .rf_wen   (bist_rf_wen),
        .rf_waddr (bist_rf_waddr),
        .rf_wdata (bist_rf_wdata),
        .rf_rdata (bist_rf_rdata),
        .sv_ce    (bist_sv_ce),
        .sv_we    (bist_sv_we),
        .sv_addr  (bist_sv_addr),
        .sv_wdata (bist_sv_wdata),
        .sv_rdata (bist_sv_rdata)
    );

endmodule
