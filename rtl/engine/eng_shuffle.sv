// ============================================================================
// eng_shuffle.sv: bank to ACS and ACS to bank permutations
// ============================================================================

module eng_shuffle #(
    parameter int LIST_ACS  = 8,
    parameter int UNIT_BITS = $clog2(LIST_ACS)
) (
    input  logic                     clk,

    input  logic [8*46-1:0]          bank_rdata,
    input  logic [LIST_ACS*3-1:0]    read_select,
    input  logic                     inject,
    input  logic [LIST_ACS-1:0]      inject_valid,
    output logic [LIST_ACS*46-1:0]   acs_lists,

    input  logic [LIST_ACS*46-1:0]   acs_results,
    input  logic [8*UNIT_BITS-1:0]   write_select,
    output logic [8*46-1:0]          bank_wdata
);

    // ------------------------------------------------------------------------
    // Bank to ACS
    // ------------------------------------------------------------------------

    // The first step of a pass takes its lists from the initial values
    // instead of the banks: rank 0 at metric 0 where inject_valid is set.
    logic [LIST_ACS*46-1:0] lists_next;

    for (genvar acs_input = 0; acs_input < LIST_ACS; acs_input++) begin : g_read
        logic [45:0] bank_word;
        logic [45:0] initial_word;

        assign bank_word    = bank_rdata[46*read_select[3*acs_input +: 3] +: 46];
        assign initial_word = {5'd0, inject_valid[acs_input], 40'd0};

        assign lists_next[46*acs_input +: 46] = inject ? initial_word : bank_word;
    end

    always_ff @(posedge clk) begin
        acs_lists <= lists_next;
    end

    // ------------------------------------------------------------------------
    // ACS to bank
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 8; bank++) begin : g_write
        logic [UNIT_BITS-1:0] unit;

        assign unit = write_select[UNIT_BITS*bank +: UNIT_BITS];

        assign bank_wdata[46*bank +: 46] = acs_results[46*unit +: 46];
    end

endmodule
