// ============================================================================
// eng_survivor.sv: survivor memory, row gathering and read port
// ============================================================================

module eng_survivor #(
    parameter int LIST_ACS = 8
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   dec_valid,
    input  logic                   dec_list,
    input  logic [6:0]             dec_step,
    input  logic [2:0]             dec_slot,
    input  logic                   dec_half,
    input  logic [LIST_ACS*12-1:0] dec_data,

    input  logic                   rd_req,
    input  logic [7:0]             rd_row,
    output logic                   rd_gnt,
    output logic                   rd_valid,
    output logic [383:0]           rd_data,

    input  logic                   bist_en,
    input  logic                   bist_ce,
    input  logic                   bist_we,
    input  logic [7:0]             bist_addr,
    input  logic [127:0]           bist_wdata,
    output logic [3*128-1:0]       bist_rdata
);

    localparam logic [7:0] FIRST_PASS_BASE = 8'd160;

    // ------------------------------------------------------------------------
    // Row gathering
    // ------------------------------------------------------------------------

    // The row is gathered in 64 groups of six bits. A first-pass group holds
    // one state ({margin, x}) and a list group half of a state's 12 bits. At
    // P = 4 unit u of the second half fills the place of unit u+4.
    logic [63:0]  group_we;
    logic [383:0] group_data;
    logic [383:0] row_buffer;

    for (genvar group = 0; group < 64; group++) begin : g_group
        localparam int FIRST_SLOT   = group / 8;
        localparam int FIRST_UNIT   = group % 8;
        localparam int FIRST_SOURCE = 12 * (FIRST_UNIT % LIST_ACS);
        localparam int LIST_FIELD   = group / 2;
        localparam int LIST_PART    = group % 2;
        localparam int LIST_SLOT    = LIST_FIELD / 8;
        localparam int LIST_UNIT    = LIST_FIELD % 8;
        localparam int LIST_SOURCE  = 12 * (LIST_UNIT % LIST_ACS) + 6 * LIST_PART;

        logic first_hit;
        logic list_hit;

        assign first_hit = (dec_slot == 3'(FIRST_SLOT))
                         && (dec_half == 1'(FIRST_UNIT / LIST_ACS));
        assign list_hit  = (dec_slot[1:0] == 2'(LIST_SLOT))
                         && (dec_half == 1'(LIST_UNIT / LIST_ACS));

        assign group_we[group] = dec_valid && (dec_list ? list_hit : first_hit);
        assign group_data[6*group +: 6] = dec_list ? dec_data[LIST_SOURCE +: 6]
                                                   : dec_data[FIRST_SOURCE +: 6];

        always_ff @(posedge clk) begin
            if (group_we[group]) begin
                row_buffer[6*group +: 6] <= group_data[6*group +: 6];
            end
        end
    end

    // Row complete
    logic last_half;
    logic row_done;

    assign last_half = (LIST_ACS == 4) ? dec_half : 1'b1;
    assign row_done  = dec_valid
                     && last_half
                     && (dec_list ? (dec_slot[1:0] == 2'd3) : (dec_slot == 3'd7));

    // The row is written in the cycle after its last group arrives
    logic       write_pending;
    logic [7:0] write_row;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= row_done;
        end
    end

    always_ff @(posedge clk) begin
        if (row_done) begin
            write_row <= dec_list ? {dec_step, dec_slot[2]}
                                  : FIRST_PASS_BASE + {1'b0, dec_step};
        end
    end

    // ------------------------------------------------------------------------
    // Port access
    // ------------------------------------------------------------------------

    logic         macro_ce;
    logic [7:0]   macro_addr;
    logic [383:0] macro_rdata;

    assign rd_gnt     = rd_req && !write_pending;
    assign macro_ce   = write_pending || rd_req;
    assign macro_addr = write_pending ? write_row : rd_row;

    for (genvar index = 0; index < 3; index++) begin : g_macro
        lvd_ram_256x128 u_ram (
            .clk        (clk),
            .ce         (macro_ce),
            .we         (write_pending),
            .addr       (macro_addr),
            .wdata      (row_buffer[128*index +: 128]),
            .rdata      (macro_rdata[128*index +: 128]),
            .bist_en    (bist_en),
            .bist_ce    (bist_ce),
            .bist_we    (bist_we),
            .bist_addr  (bist_addr),
            .bist_wdata (bist_wdata)
        );
    end

    assign bist_rdata = macro_rdata;

    // ------------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------------

    // A grant in cycle t gives rd_valid and rd_data in cycle t+2. The extra
    // register keeps the macro output off the traceback multiplexers.
    logic read_issued;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_issued <= 1'b0;
            rd_valid    <= 1'b0;
        end else begin
            read_issued <= rd_gnt;
            rd_valid    <= read_issued;
        end
    end

    always_ff @(posedge clk) begin
        if (read_issued) begin
            rd_data <= macro_rdata;
        end
    end

endmodule
