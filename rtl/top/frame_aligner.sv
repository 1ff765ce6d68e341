// ============================================================================
// frame_aligner.sv
// FAS search, frame state and 160-to-80 bit barrel shift
// ============================================================================

module frame_aligner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [79:0] otu_data,
    output logic [79:0] aligned_data,
    output logic        aligned_first,
    output logic        offset_locked,
    output logic        in_frame,
    output logic [6:0]  frame_offset,
    output logic        frame_lost,
    output logic        fas_error
);

    localparam int FRAME_WORDS = 1632;
    localparam int LOST_COUNT  = 5;

    typedef enum logic [1:0] {
        SEARCH,
        CONFIRM,
        LOCKED
    } frame_state_t;

    // line window
    logic [79:0]  line_word;
    logic [79:0]  line_previous;
    logic [159:0] window;

    always_ff @(posedge clk) begin
        line_word <= otu_data;
        line_previous <= line_word;
    end

    assign window = {line_previous, line_word};

    // barrel shift
    logic [79:0] window_selected;

    assign window_selected = 80'((window << frame_offset) >> 80);

    always_ff @(posedge clk) begin
        aligned_data <= window_selected;
    end

    // search
    logic       found;
    logic [6:0] found_offset;
    logic       offset_match;

    fas_search u_search (
        .clk          (clk),
        .window       (window),
        .offset       (frame_offset),
        .found        (found),
        .found_offset (found_offset),
        .offset_match (offset_match)
    );

    // The match for word 0 is seen while aligned_data already holds word 1,
    // so the position is loaded with 2 and every later check falls on
    // position 1.
    frame_state_t state;
    logic [10:0]  position;
    logic [2:0]   error_count;
    logic         check;

    assign check = (position == 11'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SEARCH;
            position <= 11'd0;
            frame_offset <= 7'd0;
            error_count <= 3'd0;
            frame_lost <= 1'b0;
            fas_error <= 1'b0;
        end else begin
            frame_lost <= 1'b0;
            fas_error <= 1'b0;

            if (position == 11'(FRAME_WORDS - 1)) begin
                position <= 11'd0;
            end else begin
                position <= position + 11'd1;
            end

            case (state)
                SEARCH: begin
                    if (found) begin
                        state <= CONFIRM;
                        frame_offset <= found_offset;
                        position <= 11'd2;
                    end
                end
                CONFIRM: begin
                    if (check && offset_match) begin
                        state <= LOCKED;
                    end else if (check) begin
                        state <= SEARCH;
                    end
                end
                default: begin
                    if (check && offset_match) begin
                        error_count <= 3'd0;
                    end else if (check) begin
                        fas_error <= 1'b1;
                        if (error_count == 3'(LOST_COUNT - 1)) begin
                            state <= SEARCH;
                            error_count <= 3'd0;
                            frame_lost <= 1'b1;
                        end else begin
                            error_count <= error_count + 3'd1;
                        end
                    end
                end
            endcase
        end
    end

    assign aligned_first = (position == 11'd0);
    assign offset_locked = (state != SEARCH);
    assign in_frame = (state == LOCKED);

endmodule
