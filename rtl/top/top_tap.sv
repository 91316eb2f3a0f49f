// ============================================================================
// top_tap.sv: IEEE 1149.1 TAP controller and data registers
// ============================================================================

module top_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    input  logic [3:0]  tap_version,

    output logic        tlr,
    output logic [8:0]  bist_ctrl,
    output logic        bist_request,
    input  logic        bist_pending,
    input  logic [97:0] bist_status
);

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET = 4'hf,
        RUN_TEST_IDLE    = 4'hc,
        SELECT_DR        = 4'h7,
        CAPTURE_DR       = 4'h6,
        SHIFT_DR         = 4'h2,
        EXIT1_DR         = 4'h1,
        PAUSE_DR         = 4'h3,
        EXIT2_DR         = 4'h0,
        UPDATE_DR        = 4'h5,
        SELECT_IR        = 4'h4,
        CAPTURE_IR       = 4'he,
        SHIFT_IR         = 4'ha,
        EXIT1_IR         = 4'h9,
        PAUSE_IR         = 4'hb,
        EXIT2_IR         = 4'h8,
        UPDATE_IR        = 4'hd
    } tap_state_t;

    localparam logic [3:0]  IR_IDCODE      = 4'b0001;
    localparam logic [3:0]  IR_BIST_CTRL   = 4'b0100;
    localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
    localparam logic [27:0] IDCODE_PART    = 28'hb1d_0001;

    // Every flop here takes trst_n asynchronously and is kept out of the
    // scan chains, so that test access works with tck stopped and from the
    // first tck edge after release.

    // ------------------------------------------------------------------------
    // State machine
    // ------------------------------------------------------------------------

    tap_state_t state;
    tap_state_t state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
            tlr   <= 1'b1;
        end else begin
            state <= state_next;
            tlr   <= state_next == TEST_LOGIC_RESET;
        end
    end

    // ------------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------------

    logic [3:0] instruction;
    logic [3:0] ir_shift;
    logic [3:0] ir_shift_next;

    always_comb begin
        case (state)
            CAPTURE_IR: ir_shift_next = 4'b0001;
            SHIFT_IR:   ir_shift_next = {tdi, ir_shift[3:1]};
            default:    ir_shift_next = ir_shift;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift    <= 4'b0001;
            instruction <= IR_IDCODE;
        end else begin
            ir_shift <= ir_shift_next;
            if (state == TEST_LOGIC_RESET) begin
                instruction <= IR_IDCODE;
            end else if (state == UPDATE_IR) begin
                instruction <= ir_shift;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------

    logic        select_idcode;
    logic        select_ctrl;
    logic        select_status;
    logic [97:0] dr_shift;
    logic [97:0] dr_shift_next;
    logic [97:0] dr_capture;
    logic [6:0]  dr_top;

    assign select_idcode = instruction == IR_IDCODE;
    assign select_ctrl   = instruction == IR_BIST_CTRL;
    assign select_status = instruction == IR_BIST_STATUS;

    always_comb begin
        if (select_idcode) begin
            dr_capture = {66'd0, tap_version, IDCODE_PART};
            dr_top     = 7'd31;
        end else if (select_ctrl) begin
            dr_capture = {89'd0, bist_ctrl};
            dr_top     = 7'd8;
        end else if (select_status) begin
            dr_capture = bist_status;
            dr_top     = 7'd97;
        end else begin
            dr_capture = 98'd0;
            dr_top     = 7'd0;
        end
    end

    // tdi enters at the top bit of the selected register
    always_comb begin
        case (state)
            CAPTURE_DR: dr_shift_next = dr_capture;
            SHIFT_DR: begin
                for (int bit_index = 0; bit_index < 98; bit_index++) begin
                    if (7'(bit_index) == dr_top) begin
                        dr_shift_next[bit_index] = tdi;
                    end else if (bit_index < 97) begin
                        dr_shift_next[bit_index] = dr_shift[bit_index + 1];
                    end else begin
                        dr_shift_next[bit_index] = 1'b0;
                    end
                end
            end
            default: dr_shift_next = dr_shift;
        endcase
    end

    assign bist_request = (state == UPDATE_DR) && select_ctrl && !bist_pending && (dr_shift[7:0] != 8'd0);

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift  <= 98'd0;
            bist_ctrl <= 9'd0;
        end else begin
            dr_shift <= dr_shift_next;
            if ((state == UPDATE_DR) && select_ctrl && !bist_pending) begin
                bist_ctrl <= dr_shift[8:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Test data out
    // ------------------------------------------------------------------------

    // tdo is launched on the rising edge with the bit that the standard
    // drives after the following falling edge. The block boundary then sees
    // a whole tck period for the output budget.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state_next == SHIFT_DR) begin
            tdo <= dr_shift_next[0];
        end else if (state_next == SHIFT_IR) begin
            tdo <= ir_shift_next[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
