// ============================================================================
// top_apb.sv: APB4 register file and its clock crossings
// ============================================================================

module top_apb (
    input  logic        pclk,
    input  logic        apb_rst_n,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    // CTRL has no fields in bytes 2 and 3, nor above bit 0 of byte 0
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] pwdata,
    input  logic [3:0]  pstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        core_in_reset_apb,
    input  logic        test_enable,

    output logic        ctrl_valid,
    output logic        ctrl_enable,
    output logic [7:0]  ctrl_engine_mask,

    input  logic [7:0]  engine_holds,
    input  logic [7:0]  engine_bist,
    input  logic        count_candidate,
    input  logic        count_error,
    input  logic        count_pass,
    input  logic        count_fail,
    input  logic [3:0]  list_acs,
    input  logic [7:0]  id_version
);

    localparam logic [11:0] ADDRESS_ID         = 12'h000;
    localparam logic [11:0] ADDRESS_CTRL       = 12'h004;
    localparam logic [11:0] ADDRESS_STATUS     = 12'h008;
    localparam logic [11:0] ADDRESS_CANDIDATES = 12'h00c;
    localparam logic [11:0] ADDRESS_OUTCOMES   = 12'h010;
    localparam logic [15:0] ID_BLOCK           = 16'h4c56;

    // ------------------------------------------------------------------------
    // Core counters
    // ------------------------------------------------------------------------

    logic [3:0]       count_step;
    logic [3:0][15:0] counter;

    // The events are registered first, since count_pass and count_fail
    // follow res_ready straight from its pin.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            count_step <= 4'd0;
        end else begin
            count_step <= {count_fail, count_pass, count_error, count_candidate};
        end
    end

    for (genvar index = 0; index < 4; index++) begin : gen_counter
        logic        counter_clk;
        logic [15:0] count;

        lvd_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (count_step[index] || !core_rst_n),
            .test_enable (test_enable),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (!core_rst_n) begin
                count <= 16'd0;
            end else if (count_step[index]) begin
                count <= count + 16'd1;
            end
        end

        assign counter[index] = count;
    end

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    logic [7:0] ctrl_mask_q;
    logic       ctrl_enable_q;
    logic [8:0] ctrl_core;
    logic       ctrl_load;

    top_cdc_bus #(
        .WIDTH       (9),
        .RESET_VALUE (9'h1ff)
    ) u_ctrl_cdc (
        .src_clk   (pclk),
        .src_rst_n (apb_rst_n),
        .src_data  ({ctrl_mask_q, ctrl_enable_q}),
        .dst_clk   (core_clk),
        .dst_rst_n (core_rst_n),
        .dst_data  (ctrl_core),
        .dst_load  (ctrl_load)
    );

    // No candidate is taken after a core reset before the first copy
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            ctrl_valid <= 1'b0;
        end else if (ctrl_load) begin
            ctrl_valid <= 1'b1;
        end
    end

    assign ctrl_enable      = ctrl_core[0];
    assign ctrl_engine_mask = ctrl_core[8:1];

    logic [79:0] status_apb;
    logic        status_load;
    logic        status_fresh;

    // 32 core cycles cover six pclk cycles
    top_cdc_bus #(
        .WIDTH  (80),
        .SETTLE (32)
    ) u_status_cdc (
        .src_clk   (core_clk),
        .src_rst_n (core_rst_n),
        .src_data  ({counter[3], counter[2], counter[1], counter[0], engine_bist, engine_holds}),
        .dst_clk   (pclk),
        .dst_rst_n (apb_rst_n),
        .dst_data  (status_apb),
        .dst_load  (status_load)
    );

    // A copy taken before the core reset is hidden until the first one after
    always_ff @(posedge pclk) begin
        if (!apb_rst_n) begin
            status_fresh <= 1'b0;
        end else if (core_in_reset_apb) begin
            status_fresh <= 1'b0;
        end else if (status_load) begin
            status_fresh <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    logic [1:0]  settle;
    logic        access_end;
    logic        address_valid;
    logic        write_error;
    logic [31:0] read_value;
    logic [79:0] status_view;

    assign access_end    = psel && penable && pready;
    assign status_view   = status_fresh ? status_apb : 80'd0;
    assign write_error   = pwrite && (paddr != ADDRESS_CTRL);
    assign address_valid = (paddr == ADDRESS_ID) || (paddr == ADDRESS_CTRL) || (paddr == ADDRESS_STATUS)
                        || (paddr == ADDRESS_CANDIDATES) || (paddr == ADDRESS_OUTCOMES);

    always_comb begin
        case (paddr)
            ADDRESS_ID:         read_value = {ID_BLOCK, 4'd0, id_version, list_acs};
            ADDRESS_CTRL:       read_value = {16'd0, ctrl_mask_q, 7'd0, ctrl_enable_q};
            ADDRESS_STATUS:     read_value = {15'd0, core_in_reset_apb, status_view[15:0]};
            ADDRESS_CANDIDATES: read_value = status_view[47:16];
            ADDRESS_OUTCOMES:   read_value = status_view[79:48];
            default:            read_value = 32'd0;
        endcase
    end

    // The read data and error are registered before the access phase,
    // because the APB budgets leave no time for a path from paddr to prdata.
    always_ff @(posedge pclk) begin
        if (!apb_rst_n) begin
            settle        <= 2'd0;
            pready        <= 1'b0;
            prdata        <= 32'd0;
            pslverr       <= 1'b0;
            ctrl_enable_q <= 1'b1;
            ctrl_mask_q   <= 8'hff;
        end else begin
            if (settle != 2'd2) begin
                settle <= settle + 2'd1;
            end
            pready <= settle == 2'd2;
            if (psel && !access_end) begin
                prdata  <= (address_valid && !write_error && !pwrite) ? read_value : 32'd0;
                pslverr <= !address_valid || write_error;
            end
            if (access_end && pwrite && !write_error) begin
                if (pstrb[0]) begin
                    ctrl_enable_q <= pwdata[0];
                end
                if (pstrb[1]) begin
                    ctrl_mask_q <= pwdata[15:8];
                end
            end
        end
    end

endmodule
