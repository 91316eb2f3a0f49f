// ============================================================================
// eng_softbuf.sv: soft buffer, load queue and step fetch
// ============================================================================

module eng_softbuf (
    input  logic        clk,
    input  logic        load_clk,
    input  logic        rst,

    input  logic        push,
    input  logic [7:0]  push_addr,
    input  logic [29:0] push_data,
    input  logic        push_last,
    output logic [2:0]  queue_count,
    output logic        load_done,

    input  logic        fetch_start,
    input  logic        fetch_half,
    input  logic [6:0]  fetch_k,
    input  logic [6:0]  fetch_first_step,
    input  logic [7:0]  fetch_steps,
    input  logic        bm_pop,
    output logic        soft_valid,
    output logic [29:0] soft_data,

    input  logic        bist_en,
    input  logic        bist_ce,
    input  logic        bist_we,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_wdata,
    output logic [31:0] sb_rdata
);

    // ------------------------------------------------------------------------
    // Load queue
    // ------------------------------------------------------------------------

    // Soft words wait here while step fetches take the single port
    logic [38:0] queue [4];
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic [38:0] queue_head;
    logic        queue_pop;
    logic        read_active;

    assign queue_head = queue[queue_read];
    assign queue_pop  = (queue_count != 3'd0) && !read_active;

    always_ff @(posedge load_clk) begin
        if (push) begin
            queue[queue_write] <= {push_last, push_addr, push_data};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= 3'd0;
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            load_done   <= 1'b0;
        end else begin
            queue_count <= queue_count + 3'(push) - 3'(queue_pop);
            if (push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            load_done <= queue_pop && queue_head[38];
        end
    end

    // ------------------------------------------------------------------------
    // Pass constants
    // ------------------------------------------------------------------------

    // Interleaver of R rows with N_D = 32R - K dummy bits, and the word and
    // field offsets of streams 1 and 2
    logic [1:0]  rows_next;
    logic [4:0]  dummies_next;
    logic [31:0] dummy_column_next;

    assign rows_next    = (fetch_k <= 7'd32) ? 2'd1 : (fetch_k <= 7'd64) ? 2'd2 : 2'd3;
    assign dummies_next = 5'(7'd32 * 7'(rows_next) - fetch_k);

    // Columns 0 to N_D-1 hold a dummy in row 0. Column P[j] of the
    // permutation is {bit-reversed j[3:0], not j[4]}.
    logic [31:0] dummy_columns;

    assign dummy_columns = ~(32'hffff_ffff << dummies_next);

    for (genvar j = 0; j < 32; j++) begin : g_dummy
        localparam int COLUMN = 16 * (j % 2) + 8 * ((j / 2) % 2) + 4 * ((j / 4) % 2) + 2 * ((j / 8) % 2) + 1 - j / 16;

        assign dummy_column_next[j] = dummy_columns[COLUMN];
    end

    logic        half;
    logic [6:0]  k;
    logic [1:0]  rows;
    logic [4:0]  dummies;
    logic [31:0] dummy_column;
    logic [6:0]  stream_word [3];
    logic [1:0]  stream_field [3];

    always_ff @(posedge clk) begin
        if (fetch_start) begin
            half            <= fetch_half;
            k               <= fetch_k;
            rows            <= rows_next;
            dummies         <= dummies_next;
            dummy_column    <= dummy_column_next;
            stream_word[0]  <= 7'd0;
            stream_field[0] <= 2'd0;
            stream_word[1]  <= fetch_k / 7'd3;
            stream_field[1] <= 2'(fetch_k % 7'd3);
            stream_word[2]  <= 7'({1'b0, fetch_k, 1'b0} / 9'd3);
            stream_field[2] <= 2'({1'b0, fetch_k, 1'b0} % 9'd3);
        end
    end

    // ------------------------------------------------------------------------
    // Step fetch
    // ------------------------------------------------------------------------

    // At most two steps are fetched and not yet taken by the ACS array. A
    // fetch starts four cycles after the one before, so that their three
    // reads never overlap.
    logic [7:0] steps_left;
    logic [6:0] step;
    logic [1:0] outstanding;
    logic       fetch_issue;
    logic       valid_a;
    logic       valid_b;
    logic       valid_c;
    logic       valid_d;

    assign fetch_issue = (steps_left != 8'd0) && (outstanding != 2'd2) && !valid_a && !valid_b && !valid_c;

    always_ff @(posedge clk) begin
        if (rst) begin
            steps_left  <= 8'd0;
            outstanding <= 2'd0;
        end else begin
            if (fetch_start) begin
                steps_left <= fetch_steps;
            end else if (fetch_issue) begin
                steps_left <= steps_left - 8'd1;
            end
            outstanding <= outstanding + 2'(fetch_issue) - 2'(bm_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_start) begin
            step <= fetch_first_step;
        end else if (fetch_issue) begin
            step <= (step == k - 7'd1) ? 7'd0 : step + 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
            valid_d <= 1'b0;
        end else begin
            valid_a <= fetch_issue;
            valid_b <= valid_a;
            valid_c <= valid_b;
            valid_d <= valid_c;
        end
    end

    // Stage A: position k = N_D + i in the interleaver
    logic [6:0] position;
    logic [4:0] column;
    logic [4:0] column_index;
    logic [4:0] column_index_a;
    logic [1:0] row_a;
    logic       dummy_above_a;

    assign position     = {2'd0, dummies} + step;
    assign column       = position[4:0];
    assign column_index = {!column[0], column[1], column[2], column[3], column[4]};

    always_ff @(posedge clk) begin
        column_index_a <= column_index;
        row_a          <= position[6:5];
        dummy_above_a  <= (column < dummies);
    end

    // Stage B: dummies in earlier columns
    logic [31:0] earlier;
    logic [5:0]  earlier_count;
    logic [5:0]  earlier_b;
    logic [6:0]  column_base_b;
    logic [1:0]  row_b;
    logic        dummy_above_b;

    assign earlier = dummy_column & ((32'd1 << column_index_a) - 32'd1);

    always_comb begin
        earlier_count = 6'd0;
        for (int j = 0; j < 32; j++) begin
            earlier_count = earlier_count + 6'(earlier[j]);
        end
    end

    always_ff @(posedge clk) begin
        earlier_b     <= earlier_count;
        column_base_b <= 7'(column_index_a) * 7'(rows);
        row_b         <= row_a;
        dummy_above_b <= dummy_above_a;
    end

    // Stage C: q(i)
    logic [6:0] q_c;

    always_ff @(posedge clk) begin
        q_c <= column_base_b + 7'(row_b) - 7'(earlier_b) - 7'(dummy_above_b);
    end

    // Stage D: word and field of q(i)
    logic [6:0] q_word;
    logic [1:0] q_field;

    always_ff @(posedge clk) begin
        q_word  <= q_c / 7'd3;
        q_field <= 2'(q_c % 7'd3);
    end

    // Word and field of positions nK + q
    logic [7:0] read_addr_next [3];
    logic [1:0] read_field_next [3];

    for (genvar n = 0; n < 3; n++) begin : g_stream
        logic [2:0] field_sum;
        logic       carry;

        assign field_sum = {1'b0, q_field} + {1'b0, stream_field[n]};
        assign carry     = (field_sum >= 3'd3);

        assign read_addr_next[n]  = {half, q_word + stream_word[n] + 7'(carry)};
        assign read_field_next[n] = carry ? 2'(field_sum - 3'd3) : field_sum[1:0];
    end

    // ------------------------------------------------------------------------
    // Soft buffer port
    // ------------------------------------------------------------------------

    // Reads of the three streams go out on consecutive edges and take the
    // port ahead of the load queue
    logic [7:0] read_addr [3];
    logic [1:0] read_field [3];
    logic [1:0] reads_left;

    assign read_active = (reads_left != 2'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            reads_left <= 2'd0;
        end else if (valid_d) begin
            reads_left <= 2'd3;
        end else if (read_active) begin
            reads_left <= reads_left - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_d) begin
            read_addr  <= read_addr_next;
            read_field <= read_field_next;
        end else if (read_active) begin
            read_addr[0]  <= read_addr[1];
            read_addr[1]  <= read_addr[2];
            read_field[0] <= read_field[1];
            read_field[1] <= read_field[2];
        end
    end

    logic [31:0] ram_rdata;

    lvd_ram_256x32 u_ram (
        .clk        (clk),
        .ce         (read_active || queue_pop),
        .we         (!read_active),
        .addr       (read_active ? read_addr[0] : queue_head[37:30]),
        .wdata      ({2'd0, queue_head[29:0]}),
        .rdata      (ram_rdata),
        .bist_en    (bist_en),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    assign sb_rdata = ram_rdata;

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic       capture;
    logic [1:0] capture_field;
    logic [1:0] capture_stream;

    always_ff @(posedge clk) begin
        if (rst) begin
            capture <= 1'b0;
        end else begin
            capture <= read_active;
        end
    end

    always_ff @(posedge clk) begin
        capture_field  <= read_field[0];
        capture_stream <= 2'(3 - reads_left);
    end

    logic [9:0] field_value;

    always_comb begin
        case (capture_field)
            2'd1:    field_value = ram_rdata[19:10];
            2'd2:    field_value = ram_rdata[29:20];
            default: field_value = ram_rdata[9:0];
        endcase
    end

    // Each field is written at a constant position. Yosys reads a select at
    // 10*capture_stream as a shift by a negative amount, and Verilator
    // returns zero for that, which drops streams 1 and 2.
    always_ff @(posedge clk) begin
        for (int stream = 0; stream < 3; stream++) begin
            if (capture && (capture_stream == 2'(stream))) begin
                soft_data[10*stream +: 10] <= field_value;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            soft_valid <= 1'b0;
        end else begin
            soft_valid <= capture && (capture_stream == 2'd2);
        end
    end

endmodule
