// ============================================================================
// fakeram7_256x32.sv: simulation model of the 256x32 SRAM macro
// ============================================================================

module fakeram7_256x32 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [31:0] wd_in,
    output logic [31:0] rd_out
);

    logic [31:0] memory [256];

    // ------------------------------------------------------------------------
    // Injected fault
    // ------------------------------------------------------------------------

    // A testbench can show BIST a known defect through a plusarg. With
    // +fault_fakeram7_256x32_bridge bits 30 and 31 of word 255 read as
    // their AND. Synthesis reads this model to declare the macro and cannot
    // build a plusarg, so it sees the fault tied off.
    logic bridge_fault;

`ifdef SYNTHESIS
    assign bridge_fault = 1'b0;
`else
    initial begin
        bridge_fault = $test$plusargs("fault_fakeram7_256x32_bridge");
    end
`endif

    function automatic logic [31:0] read_word(input logic [7:0] addr);
        logic [31:0] word;
        word = memory[addr];
        if (bridge_fault && addr == 8'd255) begin
            word[31:30] = {2{word[31] & word[30]}};
        end
        return word;
    endfunction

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
            end
            rd_out <= read_word(addr_in);
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
