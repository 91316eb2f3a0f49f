// ============================================================================
// top_derate.sv: de-rate-matching accumulators and soft-word transfer
// ============================================================================

module top_derate (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        beat_valid,
    output logic        beat_ready,
    input  logic [47:0] beat_data,
    input  logic        beat_first,
    input  logic        beat_complete,
    input  logic [31:0] beat_descriptor,
    input  logic [7:0]  beat_length,
    input  logic [7:0]  beat_limit,

    output logic        word_valid,
    input  logic        word_ready,
    output logic [31:0] word_data,
    output logic        word_first,
    output logic        word_last
);

    localparam int BANKS        = 8;
    localparam int DEPTH        = 30;
    localparam int OUTPUT_DEPTH = 4;

    // ------------------------------------------------------------------------
    // Candidate state
    // ------------------------------------------------------------------------

    logic        transfer;
    logic [7:0]  length_q;
    logic [7:0]  limit_q;
    logic [31:0] descriptor_q;
    logic [7:0]  position;
    logic        first_turn;
    logic        split;
    logic        split_complete;
    logic [47:0] split_data;
    logic [2:0]  split_lanes;

    logic        beat_take;
    logic [7:0]  current_length;
    logic [7:0]  current_position;
    logic        current_fresh;
    logic [8:0]  beat_end;
    logic        beat_crosses;
    logic        beat_wraps;

    assign beat_ready   = !transfer && !split;
    assign beat_take    = beat_valid && beat_ready;
    assign current_length   = beat_first ? beat_length : length_q;
    assign current_position = beat_first ? 8'd0 : position;
    assign current_fresh    = beat_first || first_turn;
    assign beat_end     = {1'b0, current_position} + 9'd8;
    assign beat_crosses = beat_end > {1'b0, current_length};
    assign beat_wraps   = beat_end == {1'b0, current_length};

    // ------------------------------------------------------------------------
    // Transfer sequencing
    // ------------------------------------------------------------------------

    logic [6:0]  word_index;
    logic [7:0]  word_position;
    logic [2:0]  reserved;
    logic        issue;
    logic        issue_last;
    logic        output_pop;

    assign issue      = transfer && (reserved != 3'(OUTPUT_DEPTH));
    assign issue_last = word_index == descriptor_q[22:16];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            transfer       <= 1'b0;
            length_q       <= 8'd0;
            limit_q        <= 8'd0;
            descriptor_q   <= 32'd0;
            position       <= 8'd0;
            first_turn     <= 1'b1;
            split          <= 1'b0;
            split_complete <= 1'b0;
            split_data     <= 48'd0;
            split_lanes    <= 3'd0;
            word_index     <= 7'd0;
            word_position  <= 8'd0;
        end else begin
            if (beat_take) begin
                if (beat_first) begin
                    length_q     <= beat_length;
                    limit_q      <= beat_limit;
                    descriptor_q <= beat_descriptor;
                end
                if (beat_crosses) begin
                    split          <= 1'b1;
                    split_complete <= beat_complete;
                    split_data     <= beat_data;
                    split_lanes    <= 3'(current_length - current_position);
                    position       <= 8'd8 - (current_length - current_position);
                    first_turn     <= 1'b0;
                end else begin
                    position   <= beat_wraps ? 8'd0 : beat_end[7:0];
                    first_turn <= current_fresh && !beat_wraps;
                    transfer   <= beat_complete;
                end
            end else if (split) begin
                split    <= 1'b0;
                transfer <= split_complete;
            end

            if (issue) begin
                if (issue_last) begin
                    transfer      <= 1'b0;
                    word_index    <= 7'd0;
                    word_position <= 8'd0;
                end else begin
                    word_index <= word_index + 7'd1;
                    if (word_index != 7'd0) begin
                        word_position <= word_position + 8'd3;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank addressing and lane rotation
    // ------------------------------------------------------------------------

    // A part covers positions base .. base+count-1 and takes its values from
    // lanes offset .. offset+count-1 of the beat.
    logic [7:0]  part_base;
    logic [2:0]  part_offset;
    logic [3:0]  part_count;
    logic        part_fresh;
    logic        part_write;
    logic [47:0] part_data;

    always_comb begin
        part_base   = current_position;
        part_offset = 3'd0;
        part_count  = 4'd8;
        part_fresh  = current_fresh;
        part_write  = beat_take;
        part_data   = beat_data;
        if (split) begin
            part_base   = 8'd0;
            part_offset = split_lanes;
            part_count  = 4'd8 - {1'b0, split_lanes};
            part_fresh  = 1'b0;
            part_write  = 1'b1;
            part_data   = split_data;
        end else if (transfer) begin
            part_base   = word_position;
            part_count  = 4'd3;
            part_write  = 1'b0;
        end else if (beat_crosses) begin
            part_count = {1'b0, 3'(current_length - current_position)};
        end
    end

    logic [BANKS-1:0][4:0] read_address;
    logic [BANKS-1:0][5:0] read_value;
    logic [BANKS-1:0]      read_write;
    logic                  read_fresh;
    logic                  read_word;
    logic                  read_first;
    logic                  read_last;
    logic [2:0]            read_base;
    logic [2:0]            read_keep;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_write <= '0;
            read_word  <= 1'b0;
        end else begin
            for (int bank = 0; bank < BANKS; bank++) begin
                read_write[bank] <= part_write && ({1'b0, 3'(bank) - part_base[2:0]} < part_count);
            end
            read_word <= issue;
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            logic [2:0] lane;
            lane               = 3'(bank) - part_base[2:0] + part_offset;
            read_address[bank] <= part_base[7:3] + 5'(3'(bank) < part_base[2:0]);
            read_value[bank]   <= part_data[6 * int'(lane) +: 6];
        end
        read_fresh <= part_fresh;
        read_first <= issue && (word_index == 7'd0);
        read_last  <= issue_last;
        read_base  <= part_base[2:0];
        for (int slot = 0; slot < 3; slot++) begin
            read_keep[slot] <= (word_position + 8'(slot)) < limit_q;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    logic [BANKS-1:0][9:0] bank_read;
    logic [BANKS-1:0]      bank_clk;

    logic [BANKS-1:0][4:0] sum_address;
    logic [BANKS-1:0][5:0] sum_value;
    logic [BANKS-1:0][9:0] sum_old;
    logic [BANKS-1:0]      sum_write;
    logic                  sum_fresh;
    logic [BANKS-1:0][9:0] sum_new;

    // Read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_write <= '0;
        end else begin
            sum_write <= read_write;
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            sum_address[bank] <= read_address[bank];
            sum_value[bank]   <= read_value[bank];
            sum_old[bank]     <= bank_read[bank];
        end
        sum_fresh <= read_fresh;
    end

    // Add and saturate
    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            logic [10:0] total;
            total = {sum_old[bank][9], sum_old[bank]} + {{5{sum_value[bank][5]}}, sum_value[bank]};
            if (sum_fresh) begin
                sum_new[bank] = {{4{sum_value[bank][5]}}, sum_value[bank]};
            end else if (total[10] != total[9]) begin
                sum_new[bank] = total[10] ? 10'h200 : 10'h1ff;
            end else begin
                sum_new[bank] = total[9:0];
            end
        end
    end

    // Write, one clock gate a bank. Every position is written in the first
    // turn of its candidate before it is read, and positions beyond E are
    // masked at transfer. The array therefore needs no clear.
    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
        lvd_clock_gate u_gate (
            .clk         (clk),
            .enable      (sum_write[bank]),
            .test_enable (test_enable),
            .gated_clk   (bank_clk[bank])
        );

        logic [DEPTH-1:0][9:0] accumulator;

        always_ff @(posedge bank_clk[bank]) begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (sum_write[bank] && sum_address[bank] == 5'(entry)) begin
                    accumulator[entry] <= sum_new[bank];
                end
            end
        end

        // Banks outside a part can be addressed one row past the end
        assign bank_read[bank] = (read_address[bank] < 5'(DEPTH)) ? accumulator[read_address[bank]] : 10'd0;
    end

    // ------------------------------------------------------------------------
    // Soft words
    // ------------------------------------------------------------------------

    logic        word_push;
    logic [33:0] word_entry;

    logic              sum_word;
    logic              sum_first;
    logic              sum_last;
    logic [2:0]        sum_base;
    logic [2:0]        sum_keep;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_word <= 1'b0;
        end else begin
            sum_word <= read_word;
        end
    end

    always_ff @(posedge clk) begin
        sum_first <= read_first;
        sum_last  <= read_last;
        sum_base  <= read_base;
        sum_keep  <= read_keep;
    end

    logic [2:0][9:0] word_soft;

    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            word_soft[slot] = sum_keep[slot] ? sum_old[3'(sum_base + 3'(slot))] : 10'd0;
        end
    end

    assign word_push  = sum_word;
    assign word_entry = sum_first ? {1'b1, sum_last, descriptor_q}
                                  : {1'b0, sum_last, 2'b00, word_soft[2], word_soft[1], word_soft[0]};

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------

    // A word is issued only while the queue has room for every word in
    // flight, and the read pipeline never stalls.
    logic [OUTPUT_DEPTH-1:0][33:0] queue;
    logic [1:0]                    queue_head;
    logic [1:0]                    queue_tail;
    logic [2:0]                    queue_count;

    assign output_pop = word_valid && word_ready;
    assign word_valid = queue_count != 3'd0;
    assign word_first = queue[queue_head][33];
    assign word_last  = queue[queue_head][32];
    assign word_data  = queue[queue_head][31:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
            reserved    <= 3'd0;
        end else begin
            if (word_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (output_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + 3'(word_push) - 3'(output_pop);
            reserved    <= reserved + 3'(issue) - 3'(output_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (word_push) begin
            queue[queue_tail] <= word_entry;
        end
    end

endmodule
