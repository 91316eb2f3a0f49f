// ============================================================================
// eng_mbist_march.sv: March C- address and operation sequencer
// ============================================================================

module eng_mbist_march #(
    parameter int ADDR_BITS = 8
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 start,
    input  logic                 stop,
    output logic                 running,
    output logic                 read,
    output logic                 write,
    output logic [ADDR_BITS-1:0] addr,
    output logic                 polarity
);

    localparam logic [ADDR_BITS-1:0] TOP = '1;

    // Elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
    logic [2:0] element;
    logic       second;
    logic       pair;
    logic       down;
    logic       last_addr;
    logic       step_addr;
    logic       read_polarity;
    logic       write_polarity;

    assign pair           = (element != 3'd0) && (element != 3'd5);
    assign down           = (element == 3'd3) || (element == 3'd4);
    assign last_addr      = down ? (addr == '0) : (addr == TOP);
    assign step_addr      = !pair || second;
    assign read_polarity  = (element == 3'd2) || (element == 3'd4);
    assign write_polarity = (element == 3'd1) || (element == 3'd3);

    assign read     = running && (element != 3'd0) && !second;
    assign write    = running && ((element == 3'd0) || second);
    assign polarity = (second || element == 3'd0) ? write_polarity : read_polarity;

    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
        end else if (stop) begin
            running <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
        end else if (running && step_addr && last_addr && element == 3'd5) begin
            running <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            element <= 3'd0;
            second  <= 1'b0;
            addr    <= '0;
        end else if (running) begin
            second <= pair && !second;
            if (step_addr) begin
                if (last_addr) begin
                    element <= element + 3'd1;
                    addr    <= (element == 3'd2 || element == 3'd3) ? TOP : '0;
                end else if (down) begin
                    addr <= addr - 1'b1;
                end else begin
                    addr <= addr + 1'b1;
                end
            end
        end
    end

endmodule
