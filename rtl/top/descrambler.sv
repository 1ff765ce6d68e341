// ============================================================================
// descrambler.sv
// Frame-synchronous descrambler, 80 bits per cycle
// ============================================================================

module descrambler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [79:0] aligned_data,
    input  logic        aligned_first,
    output logic [79:0] descrambled_data
);

    // The parallel step is the bit-serial register run symbolically. Each
    // state bit is held as a mask of the 16 state bits at the start of the
    // word, so key bit i and the state after 80 bits are XORs of the masked
    // state. Word 0 carries the FAS in bits 79:32 and the register starts at
    // 16'hFFFF on bit 31, so its key and the state after it are constants.

    // key masks, bit 0 first in time
    function automatic logic [80*16-1:0] key_masks();
        logic [15:0][15:0] state;
        logic [15:0]       feedback;
        logic [80*16-1:0]  masks;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            state[bit_index] = 16'(1 << bit_index);
        end
        for (int step = 0; step < 80; step++) begin
            masks[step * 16 +: 16] = state[15];
            feedback = state[15] ^ state[11] ^ state[2] ^ state[0];
            for (int bit_index = 15; bit_index > 0; bit_index--) begin
                state[bit_index] = state[bit_index - 1];
            end
            state[0] = feedback;
        end
        return masks;
    endfunction

    // state masks after 80 bits
    function automatic logic [16*16-1:0] step_masks();
        logic [15:0][15:0] state;
        logic [15:0]       feedback;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            state[bit_index] = 16'(1 << bit_index);
        end
        for (int step = 0; step < 80; step++) begin
            feedback = state[15] ^ state[11] ^ state[2] ^ state[0];
            for (int bit_index = 15; bit_index > 0; bit_index--) begin
                state[bit_index] = state[bit_index - 1];
            end
            state[0] = feedback;
        end
        return state;
    endfunction

    // word 0 key and the state after it
    function automatic logic [47:0] first_word();
        logic [15:0] state;
        logic [31:0] key;
        state = 16'hFFFF;
        for (int step = 0; step < 32; step++) begin
            key[31 - step] = state[15];
            state = {state[14:0], state[15] ^ state[11] ^ state[2] ^ state[0]};
        end
        return {state, key};
    endfunction

    localparam logic [80*16-1:0] KEY_MASKS  = key_masks();
    localparam logic [16*16-1:0] STEP_MASKS = step_masks();
    localparam logic [47:0]      FIRST_WORD = first_word();

    logic [15:0] state;
    logic [79:0] key;
    logic [15:0] state_next;

    always_comb begin
        for (int step = 0; step < 80; step++) begin
            key[79 - step] = ^(state & KEY_MASKS[step * 16 +: 16]);
        end
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            state_next[bit_index] = ^(state & STEP_MASKS[bit_index * 16 +: 16]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= 16'hFFFF;
        end else if (aligned_first) begin
            state <= FIRST_WORD[47:32];
        end else begin
            state <= state_next;
        end
    end

    always_ff @(posedge clk) begin
        if (aligned_first) begin
            descrambled_data <= aligned_data ^ {48'd0, FIRST_WORD[31:0]};
        end else begin
            descrambled_data <= aligned_data ^ key;
        end
    end

endmodule
