// ============================================================================
// eng_mbist.sv: March C- BIST of the twelve engine macros
// ============================================================================

module eng_mbist (
    input  logic             clk,
    input  logic             rst,

    input  logic             start,
    input  logic             mode,
    // The port name abort matches the engine control
    // verilator lint_off SYMRSVDWORD
    input  logic             abort,
    // verilator lint_on SYMRSVDWORD
    output logic             busy,
    output logic             done,
    output logic [11:0]      fail,

    output logic             bist_en,

    output logic             sb_ce,
    output logic             sb_we,
    output logic [7:0]       sb_addr,
    output logic [31:0]      sb_wdata,
    input  logic [31:0]      sb_rdata,

    output logic             rf_ren,
    output logic [4:0]       rf_raddr,
    output logic             rf_wen,
    output logic [4:0]       rf_waddr,
    output logic [45:0]      rf_wdata,
    input  logic [8*46-1:0]  rf_rdata,

    output logic             sv_ce,
    output logic             sv_we,
    output logic [7:0]       sv_addr,
    output logic [127:0]     sv_wdata,
    input  logic [3*128-1:0] sv_rdata
);

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------

    logic launch;
    logic background;
    logic ram_running;
    logic rf_running;
    logic ram_check;
    logic rf_check;
    logic finished;

    assign launch   = start && !busy;
    assign finished = busy && !ram_running && !rf_running && !ram_check && !rf_check;

    // A start that meets abort ends at once with done and clear flags
    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= (busy && abort) || (launch && abort) || finished;
            if (abort || finished) begin
                busy <= 1'b0;
            end else if (launch) begin
                busy <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (launch) begin
            background <= mode;
        end
    end

    assign bist_en = busy;

    // ------------------------------------------------------------------------
    // Sequencers
    // ------------------------------------------------------------------------

    // The 32-word banks finish after a tenth of the run and then wait
    logic       ram_read;
    logic       ram_write;
    logic [7:0] ram_addr;
    logic       ram_polarity;
    logic       rf_read;
    logic       rf_write;
    logic [4:0] rf_addr;
    logic       rf_polarity;

    eng_mbist_march #(
        .ADDR_BITS (8)
    ) u_march_ram (
        .clk      (clk),
        .rst      (rst),
        .start    (launch && !abort),
        .stop     (abort),
        .running  (ram_running),
        .read     (ram_read),
        .write    (ram_write),
        .addr     (ram_addr),
        .polarity (ram_polarity)
    );

    eng_mbist_march #(
        .ADDR_BITS (5)
    ) u_march_rf (
        .clk      (clk),
        .rst      (rst),
        .start    (launch && !abort),
        .stop     (abort),
        .running  (rf_running),
        .read     (rf_read),
        .write    (rf_write),
        .addr     (rf_addr),
        .polarity (rf_polarity)
    );

    // ------------------------------------------------------------------------
    // Data backgrounds
    // ------------------------------------------------------------------------

    // Checkerboard: bit b of word w is (b + w) mod 2, and data 1 inverts it
    logic ram_even_bit;
    logic ram_odd_bit;
    logic rf_even_bit;
    logic rf_odd_bit;

    assign ram_even_bit = (background && ram_addr[0]) ^ ram_polarity;
    assign ram_odd_bit  = (background && !ram_addr[0]) ^ ram_polarity;
    assign rf_even_bit  = (background && rf_addr[0]) ^ rf_polarity;
    assign rf_odd_bit   = (background && !rf_addr[0]) ^ rf_polarity;

    assign sb_ce    = ram_read || ram_write;
    assign sb_we    = ram_write;
    assign sb_addr  = ram_addr;
    assign sb_wdata = {16{ram_odd_bit, ram_even_bit}};

    assign sv_ce    = ram_read || ram_write;
    assign sv_we    = ram_write;
    assign sv_addr  = ram_addr;
    assign sv_wdata = {64{ram_odd_bit, ram_even_bit}};

    assign rf_ren   = rf_read;
    assign rf_raddr = rf_addr;
    assign rf_wen   = rf_write;
    assign rf_waddr = rf_addr;
    assign rf_wdata = {23{rf_odd_bit, rf_even_bit}};

    // ------------------------------------------------------------------------
    // Compare, one cycle after each read
    // ------------------------------------------------------------------------

    logic ram_expect_even;
    logic ram_expect_odd;
    logic rf_expect_even;
    logic rf_expect_odd;

    always_ff @(posedge clk) begin
        if (rst) begin
            ram_check <= 1'b0;
            rf_check  <= 1'b0;
        end else begin
            ram_check <= ram_read && !abort;
            rf_check  <= rf_read && !abort;
        end
    end

    always_ff @(posedge clk) begin
        ram_expect_even <= ram_even_bit;
        ram_expect_odd  <= ram_odd_bit;
        rf_expect_even  <= rf_even_bit;
        rf_expect_odd   <= rf_odd_bit;
    end

    logic [11:0] mismatch;

    assign mismatch[0] = ram_check && (sb_rdata != {16{ram_expect_odd, ram_expect_even}});

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        assign mismatch[1+bank] = rf_check
                                && (rf_rdata[46*bank +: 46] != {23{rf_expect_odd, rf_expect_even}});
    end

    for (genvar macro = 0; macro < 3; macro++) begin : g_survivor
        assign mismatch[9+macro] = ram_check
                                 && (sv_rdata[128*macro +: 128] != {64{ram_expect_odd, ram_expect_even}});
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fail <= 12'd0;
        end else if (launch) begin
            fail <= 12'd0;
        end else if (busy && !abort) begin
            fail <= fail | mismatch;
        end
    end

endmodule
