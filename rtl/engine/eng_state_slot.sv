// ============================================================================
// eng_state_slot.sv: issue slot and ACS unit of a state
// ============================================================================

module eng_state_slot (
    input  logic [5:0] state,
    output logic [2:0] slot,
    output logic [2:0] unit
);

    logic [1:0] position;

    // Butterfly j sits at one position of one slot of the issue order
    always_comb begin
        case (state[4:0])
            5'd0:    {slot, position} = {3'd0, 2'd0};
            5'd1:    {slot, position} = {3'd0, 2'd1};
            5'd2:    {slot, position} = {3'd0, 2'd2};
            5'd4:    {slot, position} = {3'd0, 2'd3};
            5'd3:    {slot, position} = {3'd1, 2'd0};
            5'd5:    {slot, position} = {3'd1, 2'd1};
            5'd8:    {slot, position} = {3'd1, 2'd2};
            5'd9:    {slot, position} = {3'd1, 2'd3};
            5'd6:    {slot, position} = {3'd2, 2'd0};
            5'd10:   {slot, position} = {3'd2, 2'd1};
            5'd16:   {slot, position} = {3'd2, 2'd2};
            5'd17:   {slot, position} = {3'd2, 2'd3};
            5'd7:    {slot, position} = {3'd3, 2'd0};
            5'd11:   {slot, position} = {3'd3, 2'd1};
            5'd18:   {slot, position} = {3'd3, 2'd2};
            5'd19:   {slot, position} = {3'd3, 2'd3};
            5'd12:   {slot, position} = {3'd4, 2'd0};
            5'd13:   {slot, position} = {3'd4, 2'd1};
            5'd20:   {slot, position} = {3'd4, 2'd2};
            5'd21:   {slot, position} = {3'd4, 2'd3};
            5'd14:   {slot, position} = {3'd5, 2'd0};
            5'd15:   {slot, position} = {3'd5, 2'd1};
            5'd22:   {slot, position} = {3'd5, 2'd2};
            5'd23:   {slot, position} = {3'd5, 2'd3};
            5'd24:   {slot, position} = {3'd6, 2'd0};
            5'd25:   {slot, position} = {3'd6, 2'd1};
            5'd26:   {slot, position} = {3'd6, 2'd2};
            5'd27:   {slot, position} = {3'd6, 2'd3};
            5'd28:   {slot, position} = {3'd7, 2'd0};
            5'd29:   {slot, position} = {3'd7, 2'd1};
            5'd30:   {slot, position} = {3'd7, 2'd2};
            default: {slot, position} = {3'd7, 2'd3};
        endcase
    end

    // State j is unit 2b and state j+32 is unit 2b+1
    assign unit = {position, state[5]};

endmodule
