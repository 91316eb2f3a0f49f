// ============================================================================
// fakeregfile_32x46.sv: simulation model of the 32x46 register file macro
// ============================================================================

module fakeregfile_32x46 (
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

    logic [45:0] memory [32];

    // ------------------------------------------------------------------------
    // Injected fault
    // ------------------------------------------------------------------------

    // A testbench can show BIST a known defect through a plusarg. With
    // +fault_fakeregfile_32x46_couple a write that clears bit 45 of word 1
    // sets bit 45 of word 31. Synthesis reads this model to declare the
    // macro and cannot build a plusarg, so it sees the fault tied off.
    logic couple_fault;

`ifdef SYNTHESIS
    assign couple_fault = 1'b0;
`else
    initial begin
        couple_fault = $test$plusargs("fault_fakeregfile_32x46_couple");
    end
`endif

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic [45:0] written;

    assign written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

    // Write port
    always_ff @(posedge wclk) begin
        if ((^{wen_in, waddr_in}) === 1'bx) begin
            for (int word = 0; word < 32; word++) begin
                memory[word] <= 'x;
            end
        end else if (wen_in) begin
            memory[waddr_in] <= written;
            if (couple_fault && waddr_in == 5'd1 && memory[1][45] == 1'b1 && written[45] == 1'b0) begin
                memory[31][45] <= 1'b1;
            end
        end
    end

    // Read port
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end else begin
            rdata_out <= 'x;
        end
    end

endmodule
