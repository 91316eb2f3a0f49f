// ============================================================================
// lvd_engine_pkg.sv: engine widths, issue order and bank tables
// ============================================================================

package lvd_engine_pkg;

    // ------------------------------------------------------------------------
    // Metric bank word
    // ------------------------------------------------------------------------

    // Rank k metric in bits 10k+9..10k, its valid bit in bit 40+k, and
    // bits 45:44 zero
    localparam int VALID_BASE = 40;

    // ------------------------------------------------------------------------
    // Issue order and bank mapping
    // ------------------------------------------------------------------------

    // Every table is indexed by the slot first. A slot holds four butterflies
    // at positions 0 to 3. Slot unit 2p computes the lower state j of the
    // butterfly at position p and slot unit 2p+1 the upper state j+32, and
    // ACS input 2p+x is the predecessor 2j+x of both.

    // Bank read by each ACS input (2 * position + x), by slot
    localparam logic [7:0][7:0][2:0] RD_BANK = {
        24'hfac688,
        24'hf9ab08,
        24'hb3e688,
        24'h688fac,
        24'hfac688,
        24'hf9ab08,
        24'hcbd303,
        24'hd1f548
    };

    // Word read from each bank, by slot
    localparam logic [7:0][7:0][2:0] RD_WORD = {
        24'hffffff,
        24'hdb6db6,
        24'hb6d6e4,
        24'h49bb6d,
        24'h92449b,
        24'h6d2912,
        24'h249249,
        24'h000000
    };

    // ACS input served by each bank, by slot
    localparam logic [7:0][7:0][2:0] RD_INPUT = {
        24'hfac688,
        24'hf9ab08,
        24'hb3e688,
        24'h688fac,
        24'hfac688,
        24'hf9ab08,
        24'hbe2199,
        24'h9d6ac8
    };

    // Word written in each bank, by slot
    localparam logic [7:0][7:0][2:0] WR_WORD = {
        24'hfff6e4,
        24'h49bfff,
        24'hdad49b,
        24'hb52d92,
        24'h876a49,
        24'h309376,
        24'h62002d,
        24'h0c4900
    };

    // Slot unit (2 * position + upper) writing each bank, by slot
    localparam logic [7:0][7:0][2:0] WR_UNIT = {
        24'hf59d10,
        24'hd10f59,
        24'hf59d10,
        24'h674f50,
        24'h3bd710,
        24'hc620fd,
        24'h39c43d,
        24'hd67650
    };

    // State computed by each slot unit, by slot
    localparam logic [7:0][7:0][5:0] WR_STATE = {
        48'hfdff9ef5df1c,
        48'hedbe9ae59e18,
        48'hdd7d96bcfb8e,
        48'hd55d14b4db0c,
        48'hcd3c92acb9c7,
        48'hc51c10a8a986,
        48'ha49a089458c3,
        48'h904882841800
    };

    // Code word of each branch (2 * slot unit + x), by slot
    localparam logic [7:0][15:0][2:0] BRANCH_CODE = {
        48'he07c4e72356a,
        48'h8dca951f83b1,
        48'h1f83b13b11f8,
        48'h8dca95a958dc,
        48'h72356a56ac4e,
        48'he07c4e723e07,
        48'hc4ee0756aa95,
        48'h7238dc3b11f8
    };

endpackage
