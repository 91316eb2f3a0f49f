// ============================================================================
// eng_crc.sv: CRC check of four paths and result selection
// ============================================================================

module eng_crc (
    input  logic            clk,
    input  logic            rst,

    input  logic            start,
    input  logic [6:0]      k,
    input  logic [15:0]     mask,
    input  logic [5:0]      tag,
    input  logic [4*80-1:0] paths,
    input  logic [4*10-1:0] list_metric,

    output logic            result_valid,
    output logic [95:0]     result_data,
    input  logic            result_ready
);

    // The paths input must hold from start until result_valid rises. The
    // other inputs are taken at start.

    localparam logic [15:0] POLYNOMIAL = 16'h1021;

    // Eight message bits, first bit in bit 0
    function automatic logic [15:0] crc_step8(input logic [15:0] state, input logic [7:0] data);
        logic [15:0] next;
        logic        feedback;
        next = state;
        for (int index = 0; index < 8; index++) begin
            feedback = next[15] ^ data[index];
            next     = {next[14:0], 1'b0} ^ (feedback ? POLYNOMIAL : 16'h0000);
        end
        return next;
    endfunction

    // ------------------------------------------------------------------------
    // Candidate fields
    // ------------------------------------------------------------------------

    logic [6:0]  length;
    logic [6:0]  info_length;
    logic [5:0]  result_tag;
    logic [9:0]  metric [4];
    logic [15:0] mask_reversed;
    logic [22:0] mask_placed;

    assign info_length = length - 7'd16;

    // Mask bit m_j (bit 15-j of the field) lands on message bit A+j, and
    // A = K-16 has the same offset in its byte as K
    always_comb begin
        for (int index = 0; index < 16; index++) begin
            mask_reversed[index] = mask[15-index];
        end
    end

    assign mask_placed = {7'd0, mask_reversed} << k[2:0];

    always_ff @(posedge clk) begin
        if (start) begin
            length     <= k;
            result_tag <= tag;
            for (int index = 0; index < 4; index++) begin
                metric[index] <= list_metric[10*index +: 10];
            end
        end
    end

    // ------------------------------------------------------------------------
    // CRC, eight bits of each path a cycle
    // ------------------------------------------------------------------------

    // The message is c_0 .. c_K-1 with the mask taken off the parity, so a
    // matching path leaves a zero remainder.
    logic [3:0]  chunk;
    logic [3:0]  chunks_left;
    logic [22:0] mask_window;
    logic        mask_active;
    logic [7:0]  chunk_mask;
    logic [7:0]  chunk_live;
    logic        checking;
    logic        select;

    assign checking    = (chunks_left != 4'd0);
    assign mask_active = (chunk >= info_length[6:3]);
    assign chunk_mask  = mask_active ? mask_window[7:0] : 8'd0;

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            chunk_live[index] = ({chunk, 3'(index)} < length);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            chunks_left <= 4'd0;
            select      <= 1'b0;
        end else begin
            select <= checking && (chunks_left == 4'd1);
            if (start) begin
                chunks_left <= 4'(({1'b0, k} + 8'd7) >> 3);
            end else if (checking) begin
                chunks_left <= chunks_left - 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            chunk       <= 4'd0;
            mask_window <= mask_placed;
        end else if (checking) begin
            chunk <= chunk + 4'd1;
            if (mask_active) begin
                mask_window <= mask_window >> 8;
            end
        end
    end

    logic [15:0] remainder [4];
    logic [3:0]  match;

    for (genvar path = 0; path < 4; path++) begin : g_path
        logic [127:0] bits;
        logic [7:0]   chunk_bits;

        assign bits       = {48'd0, paths[80*path +: 80]};
        assign chunk_bits = (bits[{chunk, 3'd0} +: 8] & chunk_live) ^ chunk_mask;

        always_ff @(posedge clk) begin
            if (start) begin
                remainder[path] <= 16'd0;
            end else if (checking) begin
                remainder[path] <= crc_step8(remainder[path], chunk_bits);
            end
        end

        assign match[path] = (remainder[path] == 16'd0);
    end

    // ------------------------------------------------------------------------
    // Selection
    // ------------------------------------------------------------------------

    logic        pass;
    logic [1:0]  rank;
    logic [9:0]  distance;
    logic [63:0] info_mask;
    logic [63:0] info;

    assign pass = |match;

    always_comb begin
        if (match[0]) begin
            rank = 2'd0;
        end else if (match[1]) begin
            rank = 2'd1;
        end else if (match[2]) begin
            rank = 2'd2;
        end else if (match[3]) begin
            rank = 2'd3;
        end else begin
            rank = 2'd0;
        end
    end

    always_comb begin
        for (int index = 0; index < 64; index++) begin
            info_mask[index] = (7'(index) < info_length);
        end
    end

    assign distance = metric[rank] - metric[0];
    assign info     = paths[80*rank +: 64] & info_mask;

    always_ff @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
        end else if (select) begin
            result_valid <= 1'b1;
        end else if (result_ready) begin
            result_valid <= 1'b0;
        end
    end

    // Fields: K, ERROR, ENGINE, DIST, RANK, PASS, TAG, INFO
    always_ff @(posedge clk) begin
        if (select) begin
            result_data <= {1'b0, length, 2'd0, 3'd0, distance, rank, pass, result_tag, info};
        end
    end

endmodule
