// ============================================================================
// eng_survivor_arb.sv: survivor read arbiter for startsel and traceback
// ============================================================================

module eng_survivor_arb (
    input  logic         clk,
    input  logic         rst,

    input  logic         startsel_rd_req,
    input  logic [7:0]   startsel_rd_row,
    output logic         startsel_rd_gnt,
    output logic         startsel_rd_valid,
    output logic [383:0] startsel_rd_data,

    input  logic         traceback_rd_req,
    input  logic [7:0]   traceback_rd_row,
    output logic         traceback_rd_gnt,
    output logic         traceback_rd_valid,
    output logic [383:0] traceback_rd_data,

    output logic         rd_req,
    output logic [7:0]   rd_row,
    input  logic         rd_gnt,
    input  logic         rd_valid,
    input  logic [383:0] rd_data
);

    // The start-state search goes first, because the ACS array waits for it
    // while a traceback only delays a result.
    assign rd_req           = startsel_rd_req || traceback_rd_req;
    assign rd_row           = startsel_rd_req ? startsel_rd_row : traceback_rd_row;
    assign startsel_rd_gnt  = startsel_rd_req && rd_gnt;
    assign traceback_rd_gnt = !startsel_rd_req && traceback_rd_req && rd_gnt;

    // Owner of each read, delayed by the survivor's two-cycle latency
    logic owner_issued;
    logic owner_returned;

    always_ff @(posedge clk) begin
        if (rst) begin
            owner_issued   <= 1'b0;
            owner_returned <= 1'b0;
        end else begin
            owner_issued   <= startsel_rd_gnt;
            owner_returned <= owner_issued;
        end
    end

    assign startsel_rd_valid  = rd_valid && owner_returned;
    assign traceback_rd_valid = rd_valid && !owner_returned;
    assign startsel_rd_data   = rd_data;
    assign traceback_rd_data  = rd_data;

endmodule
