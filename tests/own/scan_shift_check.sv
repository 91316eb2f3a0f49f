// ============================================================================
// scan_shift_check.sv: pattern shift through every scan chain
// ============================================================================

module scan_shift_check #(
    parameter int                CHAINS           = 1,
    parameter int                LENGTHS [CHAINS] = '{default: 1},
    parameter logic [CHAINS-1:0] INVERT           = '0,
    parameter string             DESIGN           = "design"
) (
    input  logic              clk,
    output logic [CHAINS-1:0] chain_in,
    input  logic [CHAINS-1:0] chain_out
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int REPORT_LIMIT = 5;

    function automatic int longest();
        int length = 0;
        foreach (LENGTHS[chain]) begin
            if (LENGTHS[chain] > length) begin
                length = LENGTHS[chain];
            end
        end
        return length;
    endfunction

    function automatic int shortest();
        int length = LENGTHS[0];
        foreach (LENGTHS[chain]) begin
            if (LENGTHS[chain] < length) begin
                length = LENGTHS[chain];
            end
        end
        return length;
    endfunction

    // Each chain is loaded with a pattern as long as the longest chain and
    // is then unloaded for as many cycles, so that every flop of every chain
    // carries both values and the whole pattern is compared at the output.
    localparam int PATTERN_BITS = longest();
    localparam int SHIFT_CYCLES = 2 * PATTERN_BITS;

    logic [CHAINS-1:0] sent [SHIFT_CYCLES];
    logic [31:0]       lfsr [CHAINS];
    int                mismatches [CHAINS];
    int                compared   [CHAINS];
    int                failed_chains;
    int                length;
    logic              expected;

    // One 32-bit Galois LFSR a chain, each from its own seed
    function automatic logic [31:0] lfsr_next(input logic [31:0] state);
        return (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
    endfunction

    initial begin
        chain_in = '0;
        foreach (lfsr[chain]) begin
            lfsr[chain]       = 32'h1B1D_0001 + 32'(chain) * 32'h9E37_79B9;
            mismatches[chain] = 0;
            compared[chain]   = 0;
        end

        // A bit driven after falling edge n leaves the chain of length L
        // before falling edge n + L, where it is sampled.
        for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                length = LENGTHS[chain];
                if (cycle >= length && cycle < length + PATTERN_BITS) begin
                    expected = sent[cycle - length][chain] ^ INVERT[chain];
                    compared[chain]++;
                    if (chain_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= REPORT_LIMIT) begin
                            $display("scan_shift: chain %0d bit %0d: got %b, expected %b",
                                     chain, cycle - length, chain_out[chain], expected);
                        end
                    end
                end
                lfsr[chain]        = lfsr_next(lfsr[chain]);
                chain_in[chain]    = lfsr[chain][0];
                sent[cycle][chain] = lfsr[chain][0];
            end
        end

        failed_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_shift: chain %0d, %0d flops, %s: %0d of %0d bits wrong",
                     chain, LENGTHS[chain], INVERT[chain] ? "inverting" : "not inverting",
                     mismatches[chain], compared[chain]);
            if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) begin
                failed_chains++;
            end
        end
        if (failed_chains == 0) begin
            $display("scan_shift: PASS (%s, %0d chains of %0d to %0d flops, %0d pattern bits intact through each)",
                     DESIGN, CHAINS, shortest(), PATTERN_BITS, PATTERN_BITS);
        end else begin
            $display("scan_shift: FAIL (%s, %0d of %0d chains lose the pattern)",
                     DESIGN, failed_chains, CHAINS);
            $error("scan chain broken");
        end
        $finish;
    end

endmodule
