// ============================================================================
// odu1_framer.sv
// ODU1 FAS search, byte positions and overhead capture
// ============================================================================

module odu1_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] in_data,
    input  logic [1:0]  in_count,
    output logic [23:0] byte_data,
    output logic [2:0]  byte_payload,
    output logic        payload_start,
    output logic        frame_start,
    output logic        deliver,
    output logic [7:0]  jc1,
    output logic [7:0]  jc2,
    output logic [7:0]  jc3,
    output logic [7:0]  jc4,
    output logic [7:0]  jc5,
    output logic        jc_done,
    output logic        cnd_done,
    output logic        ts_event,
    output logic        ts_good,
    output logic [26:0] ts_value,
    output logic        frame_lock,
    output logic        frame_lost
);

    localparam int          COLUMNS = 3824;
    localparam logic [47:0] FAS     = 48'hF6F6F6282828;

    typedef enum logic [1:0] {
        SEARCH  = 2'd0,
        PRESYNC = 2'd1,
        LOCKED  = 2'd2
    } sync_state_t;

    sync_state_t sync_state;
    logic [1:0]  row;
    logic [11:0] column;
    logic [39:0] history;
    logic [2:0]  errored_frames;

    // ------------------------------------------------------------------------
    // FAS match ending at each byte of the cycle
    // ------------------------------------------------------------------------

    logic [63:0] stream;
    logic [2:0]  byte_valid;
    logic [2:0]  fas_match;

    assign stream = {history, in_data};

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            byte_valid[k] = 2'(k) < in_count;
            fas_match[k]  = byte_valid[k] && (stream[63-8*k -: 48] == FAS);
        end
    end

    // ------------------------------------------------------------------------
    // Position of each byte in the frame
    // ------------------------------------------------------------------------

    logic [1:0]  byte_row [3];
    logic [11:0] byte_column [3];
    logic [12:0] column_sum [3];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            column_sum[k] = {1'b0, column} + 13'(k);
            if (column_sum[k] >= 13'(COLUMNS)) begin
                byte_column[k] = 12'(column_sum[k] - 13'(COLUMNS));
                byte_row[k]    = row + 2'd1;
            end else begin
                byte_column[k] = column_sum[k][11:0];
                byte_row[k]    = row;
            end
        end
    end

    logic [1:0]  next_row;
    logic [11:0] next_column;
    logic [12:0] advanced_column;

    assign advanced_column = {1'b0, column} + 13'(in_count);

    always_comb begin
        if (advanced_column >= 13'(COLUMNS)) begin
            next_column = 12'(advanced_column - 13'(COLUMNS));
            next_row    = row + 2'd1;
        end else begin
            next_column = advanced_column[11:0];
            next_row    = row;
        end
    end

    // ------------------------------------------------------------------------
    // Byte classes
    // ------------------------------------------------------------------------

    logic       position_valid;
    logic [2:0] in_place;
    logic [2:0] is_fas_end;
    logic [2:0] is_payload;
    logic [2:0] is_payload_start;
    logic [2:0] is_frame_start;
    logic [2:0] is_timestamp;
    logic [2:0] is_timestamp_check;
    logic [2:0] is_jc;
    logic [2:0] is_jc_count;

    assign position_valid = sync_state != SEARCH;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            in_place[k]           = byte_valid[k] && position_valid;
            is_fas_end[k]         = in_place[k] && byte_row[k] == 2'd0 && byte_column[k] == 12'd5;
            is_payload[k]         = in_place[k] && byte_column[k] >= 12'd16;
            is_payload_start[k]   = in_place[k] && byte_row[k] == 2'd0 && byte_column[k] == 12'd16;
            is_frame_start[k]     = in_place[k] && byte_row[k] == 2'd0 && byte_column[k] == 12'd0;
            is_timestamp[k]       = in_place[k] && byte_row[k] == 2'd2 && byte_column[k] >= 12'd9 && byte_column[k] <= 12'd12;
            is_timestamp_check[k] = in_place[k] && byte_row[k] == 2'd2 && byte_column[k] == 12'd13;
            is_jc[k]              = in_place[k] && byte_row[k] != 2'd3 && byte_column[k] == 12'd15;
            is_jc_count[k]        = in_place[k] && byte_row[k][1] == 1'b0 && byte_column[k] == 12'd14;
        end
    end

    // ------------------------------------------------------------------------
    // Frame alignment
    // ------------------------------------------------------------------------

    logic       fas_expected;
    logic       fas_correct;
    logic       search_hit;
    logic [1:0] search_byte;

    always_comb begin
        fas_expected = 1'b0;
        fas_correct  = 1'b0;
        for (int k = 0; k < 3; k++) begin
            if (is_fas_end[k]) begin
                fas_expected = 1'b1;
                fas_correct  = fas_match[k];
            end
        end
    end

    always_comb begin
        search_hit  = 1'b0;
        search_byte = 2'd0;
        for (int k = 2; k >= 0; k--) begin
            if (fas_match[k]) begin
                search_hit  = 1'b1;
                search_byte = 2'(k);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sync_state     <= SEARCH;
            row            <= 2'd0;
            column         <= 12'd0;
            errored_frames <= 3'd0;
            frame_lost     <= 1'b0;
        end else begin
            frame_lost <= 1'b0;
            row        <= next_row;
            column     <= next_column;
            case (sync_state)
                SEARCH: begin
                    errored_frames <= 3'd0;
                    if (search_hit) begin
                        sync_state <= PRESYNC;
                        row        <= 2'd0;
                        column     <= 12'd5 + 12'(in_count) - 12'(search_byte);
                    end
                end
                PRESYNC: begin
                    if (fas_expected) begin
                        if (fas_correct) begin
                            sync_state <= LOCKED;
                        end else begin
                            sync_state <= SEARCH;
                        end
                    end
                end
                LOCKED: begin
                    if (fas_expected) begin
                        if (fas_correct) begin
                            errored_frames <= 3'd0;
                        end else if (errored_frames == 3'd4) begin
                            sync_state <= SEARCH;
                            frame_lost <= 1'b1;
                        end else begin
                            errored_frames <= errored_frames + 3'd1;
                        end
                    end
                end
                default: begin
                    sync_state <= SEARCH;
                end
            endcase
        end
    end

    assign frame_lock = sync_state == LOCKED;

    // ------------------------------------------------------------------------
    // Byte history for the FAS window
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            history <= 40'd0;
        end else begin
            case (in_count)
                2'd1:    history <= stream[55:16];
                2'd2:    history <= stream[47:8];
                2'd3:    history <= stream[39:0];
                default: history <= history;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Bytes and classes to the GMP decoder
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        byte_data <= in_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            byte_payload  <= 3'd0;
            payload_start <= 1'b0;
            frame_start   <= 1'b0;
            deliver       <= 1'b0;
        end else begin
            byte_payload  <= is_payload;
            payload_start <= |is_payload_start;
            frame_start   <= |is_frame_start;
            deliver       <= sync_state == LOCKED;
        end
    end

    // ------------------------------------------------------------------------
    // Overhead capture
    // ------------------------------------------------------------------------

    logic [31:0] timestamp;
    logic [7:0]  timestamp_check;
    logic        timestamp_done;
    logic [1:0]  timestamp_byte [3];

    // columns 10 to 13 hold timestamp bytes 0 to 3
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            timestamp_byte[k] = byte_column[k][1:0] - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            // Constant part-selects only, because a variable base is read
            // back as zero by a simulator from the Yosys netlist.
            for (int position = 0; position < 4; position++) begin
                if (is_timestamp[k] && timestamp_byte[k] == 2'(position)) begin
                    timestamp[31-8*position -: 8] <= in_data[23-8*k -: 8];
                end
            end
            if (is_timestamp_check[k]) begin
                timestamp_check <= in_data[23-8*k -: 8];
            end
            if (is_jc[k] && byte_row[k] == 2'd0) begin
                jc1 <= in_data[23-8*k -: 8];
            end
            if (is_jc[k] && byte_row[k] == 2'd1) begin
                jc2 <= in_data[23-8*k -: 8];
            end
            if (is_jc[k] && byte_row[k] == 2'd2) begin
                jc3 <= in_data[23-8*k -: 8];
            end
            if (is_jc_count[k] && byte_row[k] == 2'd0) begin
                jc4 <= in_data[23-8*k -: 8];
            end
            if (is_jc_count[k] && byte_row[k] == 2'd1) begin
                jc5 <= in_data[23-8*k -: 8];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            timestamp_done <= 1'b0;
            jc_done        <= 1'b0;
            cnd_done       <= 1'b0;
        end else begin
            timestamp_done <= (|is_timestamp_check) && sync_state == LOCKED;
            jc_done        <= |(is_jc & {byte_row[2] == 2'd2, byte_row[1] == 2'd2, byte_row[0] == 2'd2});
            cnd_done       <= |(is_jc_count & {byte_row[2] == 2'd1, byte_row[1] == 2'd1, byte_row[0] == 2'd1});
        end
    end

    // ------------------------------------------------------------------------
    // Timestamp check
    // ------------------------------------------------------------------------

    logic [7:0] timestamp_crc;

    crc8 #(
        .BYTES (4)
    ) u_timestamp_crc (
        .data (timestamp),
        .crc  (timestamp_crc)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ts_event <= 1'b0;
            ts_good  <= 1'b0;
            ts_value <= 27'd0;
        end else begin
            ts_event <= timestamp_done;
            if (timestamp_done) begin
                ts_good  <= timestamp[31] && timestamp_crc == timestamp_check;
                ts_value <= timestamp[26:0];
            end
        end
    end

endmodule
