// ============================================================================
// lvd_engine_idle_pins.sv: engine view and macro pin observers, formal
// ============================================================================

// ----------------------------------------------------------------------------
// Cut points
// ----------------------------------------------------------------------------

// The proof keeps these as black boxes and turns their pins into ports of
// the flattened engine, so that both copies share every source and show
// every sink.
module idle_pins_source_32 (output logic [31:0] value);
endmodule

module idle_pins_source_46 (output logic [45:0] value);
endmodule

module idle_pins_source_128 (output logic [127:0] value);
endmodule

module idle_pins_sink_43 (input logic [42:0] value);
endmodule

module idle_pins_sink_108 (input logic [107:0] value);
endmodule

module idle_pins_sink_139 (input logic [138:0] value);
endmodule

// ----------------------------------------------------------------------------
// Register file
// ----------------------------------------------------------------------------

// Each clock edge with an enable set flips a bit and keeps both enables,
// together with the pins that the enables make count. The sinks thus differ
// from the first busy edge that the two copies do not share.
module idle_pins_regfile (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [4:0]  raddr_in,
    output logic [45:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [4:0]  waddr_in,
    input  logic [45:0] wdata_in,
    input  logic [45:0] wmask_in
);

    logic        busy;
    logic        read_edge;
    logic [1:0]  read_enables;
    logic [4:0]  read_address;
    logic        write_edge;
    logic [1:0]  write_enables;
    logic [4:0]  write_address;
    logic [45:0] write_data;
    logic [45:0] write_mask;

    assign busy = ren_in || wen_in;

    always_ff @(posedge rclk) begin
        if (busy) begin
            read_edge    <= !read_edge;
            read_enables <= {ren_in, wen_in};
        end
        if (ren_in) begin
            read_address <= raddr_in;
        end
    end

    always_ff @(posedge wclk) begin
        if (busy) begin
            write_edge    <= !write_edge;
            write_enables <= {ren_in, wen_in};
        end
        if (wen_in) begin
            write_address <= waddr_in;
            write_data    <= wdata_in;
            write_mask    <= wmask_in;
        end
    end

    idle_pins_source_46 u_read_data (
        .value (rdata_out)
    );

    idle_pins_sink_108 u_busy_edges (
        .value ({read_edge, read_enables, read_address,
                 write_edge, write_enables, write_address, write_data, write_mask})
    );

endmodule

// ----------------------------------------------------------------------------
// RAMs
// ----------------------------------------------------------------------------

module idle_pins_ram_256x32 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [31:0] wd_in,
    output logic [31:0] rd_out
);

    logic        busy_edge;
    logic        write_seen;
    logic [7:0]  address;
    logic [31:0] write_data;

    always_ff @(posedge clk) begin
        if (ce_in) begin
            busy_edge  <= !busy_edge;
            write_seen <= we_in;
            address    <= addr_in;
        end
        if (ce_in && we_in) begin
            write_data <= wd_in;
        end
    end

    idle_pins_source_32 u_read_data (
        .value (rd_out)
    );

    idle_pins_sink_43 u_busy_edges (
        .value ({busy_edge, write_seen, address, write_data})
    );

endmodule

module idle_pins_ram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    logic         busy_edge;
    logic         write_seen;
    logic [7:0]   address;
    logic [127:0] write_data;

    always_ff @(posedge clk) begin
        if (ce_in) begin
            busy_edge  <= !busy_edge;
            write_seen <= we_in;
            address    <= addr_in;
        end
        if (ce_in && we_in) begin
            write_data <= wd_in;
        end
    end

    idle_pins_source_128 u_read_data (
        .value (rd_out)
    );

    idle_pins_sink_139 u_busy_edges (
        .value ({busy_edge, write_seen, address, write_data})
    );

endmodule

// ----------------------------------------------------------------------------
// Engine
// ----------------------------------------------------------------------------

// The ACS pipeline, the shuffle, the best-state tree and the BIST expected
// data load at every edge of their clock, and a copy with more array edges
// holds other values there while idle. used_data shows them only in the
// cycles that read them, each stage masked by the valid bit of the issue
// sequencer or of the tree.
module idle_pins_engine (
    input  logic          core_clk,
    input  logic          rst_n,
    input  logic          ld_valid,
    output logic          ld_ready,
    input  logic          ld_last,
    input  logic [31:0]   ld_data,
    output logic          res_valid,
    input  logic          res_ready,
    output logic [95:0]   res_data,
    input  logic          bist_start,
    input  logic          bist_mode,
    input  logic          bist_abort,
    output logic          bist_busy,
    output logic          bist_done,
    output logic [11:0]   bist_fail,
    output logic [3:0]    res_list_acs,
    input  logic          scan_en,
    input  logic [3:0]    scan_in,
    output logic [3:0]    scan_out,
    output logic [2451:0] used_data
);

    lvd_engine u_engine (.*);

    // Datapath where it is read
    logic [3:0] stage_valid;
    logic [3:0] tree_valid;

    assign stage_valid = u_engine.u_trellis.u_issue.meta_valid;
    assign tree_valid  = u_engine.u_trellis.tree_valid;

    assign used_data[367:0] = stage_valid[0] ? u_engine.u_trellis.u_shuffle.acs_lists : '0;

    for (genvar unit = 0; unit < 8; unit++) begin : g_unit
        logic [22:0]  stage_1;
        logic [102:0] stage_2;
        logic [61:0]  stage_3;
        logic [57:0]  stage_4;

        assign stage_1 = {u_engine.u_trellis.g_acs[unit].u_acs.single_1,
                          u_engine.u_trellis.g_acs[unit].u_acs.bm_a_1,
                          u_engine.u_trellis.g_acs[unit].u_acs.bm_b_1,
                          u_engine.u_trellis.g_acs[unit].u_acs.bm_diff_1};
        assign stage_2 = {u_engine.u_trellis.g_acs[unit].u_acs.single_2,
                          u_engine.u_trellis.g_acs[unit].u_acs.sum_a[0],
                          u_engine.u_trellis.g_acs[unit].u_acs.sum_a[1],
                          u_engine.u_trellis.g_acs[unit].u_acs.sum_a[2],
                          u_engine.u_trellis.g_acs[unit].u_acs.sum_a[3],
                          u_engine.u_trellis.g_acs[unit].u_acs.sum_b[0],
                          u_engine.u_trellis.g_acs[unit].u_acs.sum_b[1],
                          u_engine.u_trellis.g_acs[unit].u_acs.sum_b[2],
                          u_engine.u_trellis.g_acs[unit].u_acs.sum_b[3],
                          u_engine.u_trellis.g_acs[unit].u_acs.in_valid_a,
                          u_engine.u_trellis.g_acs[unit].u_acs.in_valid_b,
                          u_engine.u_trellis.g_acs[unit].u_acs.take_b,
                          u_engine.u_trellis.g_acs[unit].u_acs.margin_diff};
        assign stage_3 = {u_engine.u_trellis.g_acs[unit].u_acs.single_3,
                          u_engine.u_trellis.g_acs[unit].u_acs.level2[0],
                          u_engine.u_trellis.g_acs[unit].u_acs.level2[1],
                          u_engine.u_trellis.g_acs[unit].u_acs.level2[2],
                          u_engine.u_trellis.g_acs[unit].u_acs.level2[3],
                          u_engine.u_trellis.g_acs[unit].u_acs.margin};
        assign stage_4 = {u_engine.u_trellis.g_acs[unit].u_acs.list_out,
                          u_engine.u_trellis.g_acs[unit].u_acs.decision};

        assign used_data[368 + 246*unit +: 246] = {stage_valid[0] ? stage_1 : 23'd0,
                                                   stage_valid[1] ? stage_2 : 103'd0,
                                                   stage_valid[2] ? stage_3 : 62'd0,
                                                   stage_valid[3] ? stage_4 : 58'd0};
    end

    for (genvar level = 1; level < 4; level++) begin : g_level
        for (genvar index = 0; index < (8 >> level); index++) begin : g_node
            assign used_data[2336 + 16*(8 - (16 >> level) + index) +: 16] =
                tree_valid[level] ? u_engine.u_trellis.tree[level][index] : 16'd0;
        end
    end

    assign used_data[2451:2448] = {u_engine.u_mbist.ram_check
                                   ? {u_engine.u_mbist.ram_expect_even, u_engine.u_mbist.ram_expect_odd} : 2'd0,
                                   u_engine.u_mbist.rf_check
                                   ? {u_engine.u_mbist.rf_expect_even, u_engine.u_mbist.rf_expect_odd} : 2'd0};

    // BIST sequencer busy only inside a run
    logic       run_start;
    logic       run;
    logic [1:0] run_tail;
    logic       sequencer_busy;
    logic       sequencer_done;
    logic       sequencer_moving;

    assign run_start        = u_engine.u_ctrl.mbist_start;
    assign run              = u_engine.u_ctrl.bist_running;
    assign run_tail         = u_engine.u_ctrl.bist_tail;
    assign sequencer_busy   = u_engine.u_mbist.busy;
    assign sequencer_done   = u_engine.u_mbist.done;
    assign sequencer_moving = u_engine.u_mbist.u_march_ram.running || u_engine.u_mbist.u_march_rf.running
                            || u_engine.u_mbist.ram_check || u_engine.u_mbist.rf_check;

    always_comb begin
        assert (!run_start || run_tail == 2'd3);
        assert (!run || run_tail == 2'd3);
        assert (!sequencer_busy || run);
        assert (!sequencer_done || run);
        assert (sequencer_busy || !sequencer_moving);
    end

endmodule
