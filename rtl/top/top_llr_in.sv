// ============================================================================
// top_llr_in.sv: LLR stream, descriptor decode and framing check
// ============================================================================

module top_llr_in (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        llr_valid,
    output logic        llr_ready,
    input  logic [47:0] llr_data,
    input  logic [31:0] llr_desc,
    input  logic        llr_last,

    input  logic        ctrl_valid,
    input  logic        ctrl_enable,

    output logic        beat_valid,
    input  logic        beat_ready,
    output logic [47:0] beat_data,
    output logic        beat_first,
    output logic        beat_complete,
    output logic [31:0] beat_descriptor,
    output logic [7:0]  beat_length,
    output logic [7:0]  beat_limit,

    output logic        error_valid,
    input  logic        error_ready,
    output logic [14:0] error_data,

    output logic        count_candidate,
    output logic        count_error
);

    localparam logic [1:0] ERROR_LENGTH = 2'd1;
    localparam logic [1:0] ERROR_ECODE  = 2'd2;
    localparam logic [1:0] ERROR_FRAME  = 2'd3;

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    logic        port_first;
    logic        port_first_next;
    logic        port_accept;
    logic [1:0]  settle;
    logic        gate;
    logic        skid_ready;
    logic        in_valid;
    logic        in_pop;
    logic        port_length_bad;
    logic        port_ecode_bad;
    logic        length_bad;
    logic        ecode_bad;
    logic [82:0] in_word;
    logic [47:0] in_data;
    logic [31:0] in_desc;
    logic        in_last;

    // ENABLE gates first beats only, because a candidate whose first beat
    // was taken must complete.
    assign llr_ready       = skid_ready && gate;
    assign port_accept     = llr_valid && llr_ready;
    assign port_first_next = port_accept ? llr_last : port_first;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_first <= 1'b1;
            settle     <= 2'd0;
            gate       <= 1'b0;
        end else begin
            port_first <= port_first_next;
            if (settle != 2'd2) begin
                settle <= settle + 2'd1;
            end
            gate <= (settle == 2'd2) && (!port_first_next || (ctrl_valid && ctrl_enable));
        end
    end

    // The descriptor checks are made before the register, because they
    // decide whether the beat leaves it.
    assign port_length_bad = (llr_desc[22:16] < 7'd24) || (llr_desc[22:16] > 7'd80);
    assign port_ecode_bad  = llr_desc[25:24] == 2'b11;

    top_skid #(
        .WIDTH (83)
    ) u_port_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (llr_valid && gate),
        .in_ready  (skid_ready),
        .in_data   ({port_ecode_bad, port_length_bad, llr_last, llr_desc, llr_data}),
        .out_valid (in_valid),
        .out_ready (in_pop),
        .out_data  (in_word)
    );

    assign in_data    = in_word[47:0];
    assign in_desc    = in_word[79:48];
    assign in_last    = in_word[80];
    assign length_bad = in_word[81];
    assign ecode_bad  = in_word[82];

    // ------------------------------------------------------------------------
    // Descriptor decode
    // ------------------------------------------------------------------------

    logic [5:0]  desc_tag;
    logic [2:0]  desc_ecode;
    logic [6:0]  desc_k;
    logic [7:0]  three_k;
    logic [10:0] e_size;
    logic [7:0]  beats;
    logic [2:0]  shift;
    logic [7:0]  limit;

    assign desc_tag   = in_desc[31:26];
    assign desc_ecode = in_desc[25:23];
    assign desc_k     = in_desc[22:16];
    assign three_k    = {1'b0, desc_k} + {desc_k, 1'b0};

    always_comb begin
        case (desc_ecode)
            3'd0:    e_size = 11'd72;
            3'd1:    e_size = 11'd144;
            3'd2:    e_size = 11'd288;
            3'd3:    e_size = 11'd576;
            3'd4:    e_size = 11'd1920;
            default: e_size = 11'd1728;
        endcase
    end

    assign beats = e_size[10:3];

    // Smallest s with 3K * 2^s >= E, else 5
    always_comb begin
        if ({3'b000, three_k} >= e_size) begin
            shift = 3'd0;
        end else if ({2'b00, three_k, 1'b0} >= e_size) begin
            shift = 3'd1;
        end else if ({1'b0, three_k, 2'b00} >= e_size) begin
            shift = 3'd2;
        end else if ({three_k, 3'b000} >= e_size) begin
            shift = 3'd3;
        end else if ({three_k, 4'b0000} >= {1'b0, e_size}) begin
            shift = 3'd4;
        end else begin
            shift = 3'd5;
        end
    end

    // Positions at or beyond E are never written under puncturing
    assign limit = (e_size < {3'b000, three_k}) ? e_size[7:0] : three_k;

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    logic       expect_first;
    logic       discard;
    logic [7:0] beat_index;
    logic [7:0] beat_total;
    logic [5:0] tag_q;
    logic [6:0] k_q;
    logic       final_beat;

    logic       beat_room;
    logic       error_room;
    logic       take_first;
    logic       first_error;
    logic       first_forward;
    logic       mid_error;
    logic       forward;
    logic       raise_error;
    logic [1:0] error_code;
    logic [5:0] error_tag;
    logic [6:0] error_k;

    assign take_first    = !discard && expect_first;
    assign first_error   = take_first && (length_bad || ecode_bad || in_last);
    assign first_forward = take_first && !first_error;
    assign mid_error     = !discard && !expect_first && (final_beat != in_last);
    assign forward       = first_forward || (!discard && !expect_first && !mid_error);
    assign raise_error   = first_error || mid_error;

    always_comb begin
        if (!take_first) begin
            error_code = ERROR_FRAME;
        end else if (length_bad) begin
            error_code = ERROR_LENGTH;
        end else if (ecode_bad) begin
            error_code = ERROR_ECODE;
        end else begin
            error_code = ERROR_FRAME;
        end
    end

    assign error_tag = take_first ? desc_tag : tag_q;
    assign error_k   = take_first ? desc_k : k_q;

    assign in_pop = in_valid && (!forward || beat_room) && (!raise_error || error_room);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_first <= 1'b1;
            discard      <= 1'b0;
            beat_index   <= 8'd0;
            beat_total   <= 8'd0;
            final_beat   <= 1'b0;
            tag_q        <= 6'd0;
            k_q          <= 7'd0;
        end else if (in_pop) begin
            if (discard) begin
                discard      <= !in_last;
                expect_first <= in_last;
            end else if (expect_first) begin
                tag_q <= desc_tag;
                k_q   <= desc_k;
                if (first_error) begin
                    discard <= !in_last && (length_bad || ecode_bad);
                end else begin
                    expect_first <= 1'b0;
                    beat_index   <= 8'd1;
                    beat_total   <= beats;
                    final_beat   <= 1'b0;
                end
            end else if (final_beat) begin
                expect_first <= in_last;
                discard      <= !in_last;
            end else if (in_last) begin
                expect_first <= 1'b1;
            end else begin
                beat_index <= beat_index + 8'd1;
                final_beat <= beat_index + 8'd2 == beat_total;
            end
        end
    end

    assign count_candidate = in_pop && take_first;
    assign count_error     = in_pop && raise_error;

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    logic [97:0] beat_word;

    top_skid #(
        .WIDTH (98)
    ) u_beat_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid && forward),
        .in_ready  (beat_room),
        .in_data   ({limit, three_k, desc_tag, shift, desc_k, in_desc[15:0],
                     first_forward, final_beat && !first_forward, in_data}),
        .out_valid (beat_valid),
        .out_ready (beat_ready),
        .out_data  (beat_word)
    );

    assign beat_data       = beat_word[47:0];
    assign beat_complete   = beat_word[48];
    assign beat_first      = beat_word[49];
    assign beat_descriptor = beat_word[81:50];
    assign beat_length     = beat_word[89:82];
    assign beat_limit      = beat_word[97:90];

    top_skid #(
        .WIDTH (15)
    ) u_error_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid && raise_error),
        .in_ready  (error_room),
        .in_data   ({error_k, error_code, error_tag}),
        .out_valid (error_valid),
        .out_ready (error_ready),
        .out_data  (error_data)
    );

endmodule
