// ============================================================================
// fakeram_256x128.sv: simulation model of the 256x128 SRAM macro
// ============================================================================

module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    logic [127:0] memory [256];

    // ------------------------------------------------------------------------
    // Injected fault
    // ------------------------------------------------------------------------

    // A testbench can show BIST a known defect through a plusarg. With
    // +fault_fakeram_256x128_couple a write that clears bit 127 of word 1
    // sets bit 127 of word 255. Synthesis reads this model to declare the
    // macro and cannot build a plusarg, so it sees the fault tied off.
    logic couple_fault;

`ifdef SYNTHESIS
    assign couple_fault = 1'b0;
`else
    initial begin
        couple_fault = $test$plusargs("fault_fakeram_256x128_couple");
    end
`endif

    // ------------------------------------------------------------------------
    // Port
    // ------------------------------------------------------------------------

    // An unknown write enable or address spoils every word, as in silicon
    // where the decoder could select any row.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if ((^{we_in, addr_in}) === 1'bx) begin
                for (int word = 0; word < 256; word++) begin
                    memory[word] <= 'x;
                end
            end else if (we_in) begin
                memory[addr_in] <= wd_in;
                if (couple_fault && addr_in == 8'd1 && memory[1][127] == 1'b1 && wd_in[127] == 1'b0) begin
                    memory[255][127] <= 1'b1;
                end
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
