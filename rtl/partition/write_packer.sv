// ============================================================================
// write_packer.sv
// Client bytes into 128-bit buffer words, timestamped bit record
// ============================================================================

module write_packer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               enable,
    input  logic [23:0]        data_bytes,
    input  logic [1:0]         data_count,
    input  logic               data_first,
    input  logic               data_frame_start,
    input  logic [19:0]        time_now,
    input  logic               time_valid,
    input  logic signed [12:0] fill,
    output logic [127:0]       word_data,
    output logic               word_valid,
    output logic [7:0]         word_address,
    output logic [12:0]        write_pointer,
    output logic [19:0]        record_position,
    output logic [19:0]        record_time,
    output logic               record_valid,
    output logic               record_time_valid,
    output logic               record_strobe
);

    // One word can still be on its way to the SRAM when the fill is read,
    // so the word is dropped one word early and the fill never reaches 255.
    localparam logic signed [12:0] DROP_FILL = 13'sd253;

    logic [127:0] lanes;
    logic [3:0]   lane;
    logic [12:0]  word_index;
    logic [1:0]   count;
    logic [4:0]   lane_sum;
    logic         complete;
    logic         drop;

    assign count    = enable ? data_count : 2'd0;
    assign lane_sum = {1'b0, lane} + {3'b000, count};
    assign complete = lane_sum[4];
    assign drop     = complete && fill >= DROP_FILL;

    // ------------------------------------------------------------------------
    // Byte lanes
    // ------------------------------------------------------------------------

    logic [3:0]   offset [16];
    logic [7:0]   incoming [16];
    logic [127:0] finished;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            offset[i] = 4'(i) - lane;
            case (offset[i])
                4'd0:    incoming[i] = data_bytes[23:16];
                4'd1:    incoming[i] = data_bytes[15:8];
                default: incoming[i] = data_bytes[7:0];
            endcase
            if (4'(i) >= lane) begin
                finished[127-8*i -: 8] = incoming[i];
            end else begin
                finished[127-8*i -: 8] = lanes[127-8*i -: 8];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 16; i++) begin
            if (offset[i] < 4'(count)) begin
                lanes[127-8*i -: 8] <= incoming[i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Completed words
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (complete) begin
            word_data    <= finished;
            word_address <= word_index[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane          <= 4'd0;
            word_index    <= 13'd0;
            word_valid    <= 1'b0;
            write_pointer <= 13'd0;
        end else begin
            word_valid <= complete && !drop;
            if (word_valid) begin
                write_pointer <= write_pointer + 13'd1;
            end
            if (!enable) begin
                lane <= 4'd0;
            end else begin
                lane <= lane_sum[3:0];
            end
            if (complete && !drop) begin
                word_index <= word_index + 13'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Timestamped bit
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_position   <= 20'd0;
            record_time       <= 20'd0;
            record_valid      <= 1'b0;
            record_time_valid <= 1'b0;
            record_strobe     <= 1'b0;
        end else begin
            record_strobe <= 1'b0;
            if (!enable || data_frame_start) begin
                record_valid <= 1'b0;
            end else if (data_first) begin
                record_position   <= {word_index, lane, 3'b000};
                record_time       <= time_now;
                record_valid      <= 1'b1;
                record_time_valid <= time_valid;
                record_strobe     <= 1'b1;
            end
        end
    end

endmodule
