// ============================================================================
// odu2_overhead.sv
// Row and column count, MFAS check, justification control
// ============================================================================

module odu2_overhead (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        aligned_first,
    input  logic [7:0]  mfas_byte,
    input  logic [1:0]  jc_bits,
    input  logic        offset_locked,
    input  logic        in_frame,
    output logic [1:0]  row,
    output logic [8:0]  row_word,
    output logic [1:0]  justified_slot,
    output logic        njo_data,
    output logic        pjo_stuff,
    output logic        mfas_error
);

    localparam int ROW_WORDS = 408;

    // Position of the word in the descrambler's output register. It is
    // loaded from aligned_first at the same edge as that register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row <= 2'd0;
            row_word <= 9'd0;
        end else if (aligned_first) begin
            row <= 2'd0;
            row_word <= 9'd0;
        end else if (row_word == 9'(ROW_WORDS - 1)) begin
            row <= row + 2'd1;
            row_word <= 9'd0;
        end else begin
            row_word <= row_word + 9'd1;
        end
    end

    // overhead bytes
    logic mfas_time;
    logic jc_time;

    assign mfas_time = (row == 2'd0) && (row_word == 9'd0);
    assign jc_time = (row != 2'd3) && (row_word == 9'd1);

    // MFAS check
    logic [7:0] mfas;
    logic       position_synced;
    logic       mfas_reference;
    logic       mfas_mismatch;
    logic       frame_unjustified;

    assign mfas_mismatch = mfas_reference && (mfas_byte != mfas + 8'd1);

    // The count follows the frame only from the first word 0 after the
    // offset is locked, and the first MFAS read after that has no
    // predecessor to be checked against.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mfas <= 8'd0;
            position_synced <= 1'b0;
            mfas_reference <= 1'b0;
            frame_unjustified <= 1'b0;
            mfas_error <= 1'b0;
        end else begin
            mfas_error <= 1'b0;
            if (!offset_locked) begin
                position_synced <= 1'b0;
                mfas_reference <= 1'b0;
            end else if (aligned_first) begin
                position_synced <= 1'b1;
            end else if (mfas_time && position_synced) begin
                mfas <= mfas_byte;
                mfas_reference <= 1'b1;
                frame_unjustified <= mfas_mismatch;
                mfas_error <= mfas_mismatch && in_frame;
            end
        end
    end

    assign justified_slot = mfas[1:0];

    // JC majority over rows 1 to 3
    logic [1:0] jc_first;
    logic [1:0] jc_second;
    logic [1:0] jc_vote;
    logic [1:0] jc_majority;

    assign jc_majority = (jc_first & jc_second) | (jc_first & jc_bits) | (jc_second & jc_bits);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jc_first <= 2'd0;
            jc_second <= 2'd0;
            jc_vote <= 2'd0;
        end else if (jc_time && row == 2'd0) begin
            jc_first <= jc_bits;
        end else if (jc_time && row == 2'd1) begin
            jc_second <= jc_bits;
        end else if (jc_time) begin
            jc_vote <= jc_majority;
        end
    end

    // JC 2'b10 is taken as 2'b00, and a frame with a bad MFAS takes none
    assign njo_data = (jc_vote == 2'b01) && !frame_unjustified;
    assign pjo_stuff = (jc_vote == 2'b11) && !frame_unjustified;

endmodule
