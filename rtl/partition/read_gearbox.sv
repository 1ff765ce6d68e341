// ============================================================================
// read_gearbox.sv
// Buffer read-ahead and 128-to-40 bit gearbox
// ============================================================================

module read_gearbox (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               enable,
    input  logic               placed,
    input  logic               wrap,
    input  logic               jump,
    input  logic [19:0]        jump_delta,
    input  logic [19:0]        jump_delta_plus40,
    input  logic [12:0]        write_pointer,
    output logic               read_enable,
    output logic [7:0]         read_address,
    input  logic [127:0]       read_data,
    output logic [19:0]        read_position,
    output logic signed [12:0] fill,
    output logic [39:0]        client_data,
    output logic               client_valid,
    output logic               replacement_sent
);

    localparam logic [39:0] REPLACEMENT = 40'hAAAAAAAAAA;

    logic [127:0] slot [3];
    logic [2:0]   slot_valid;
    logic [12:0]  window_base;
    logic [6:0]   offset;
    logic [12:0]  read_pointer;
    logic         refill;

    assign read_position = {window_base, offset};

    // ------------------------------------------------------------------------
    // Read position on the wrap
    // ------------------------------------------------------------------------

    logic       data_ready;
    logic       send;
    logic       advance;
    logic       crossing;
    logic       shift;
    logic [6:0] offset_plus40;

    // Outside refill a missing word stalls the position, so no client bit
    // is skipped. After a jump the position runs on while the window fills,
    // because the jump was computed for the NCO schedule.
    assign data_ready    = slot_valid[0] && slot_valid[1] && fill >= 13'sd2;
    assign send          = wrap && placed && data_ready && !jump;
    assign advance       = wrap && (data_ready || refill || !placed);
    assign crossing      = offset >= 7'd88;
    assign shift         = advance && crossing;
    assign offset_plus40 = offset + 7'd40;

    // The wrap of the jump cycle is taken by the second sum.
    logic [19:0] jump_position;
    logic [19:0] jump_stay;
    logic [19:0] jump_advance;

    assign jump_stay     = read_position + jump_delta;
    assign jump_advance  = read_position + jump_delta_plus40;
    assign jump_position = wrap ? jump_advance : jump_stay;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_base <= 13'd0;
            offset      <= 7'd0;
            refill      <= 1'b1;
        end else if (jump) begin
            window_base <= jump_position[19:7];
            offset      <= jump_position[6:0];
            refill      <= 1'b1;
        end else begin
            window_base <= window_base + 13'(shift);
            if (advance) begin
                offset <= offset_plus40;
            end
            refill <= !placed || (refill && !data_ready);
        end
    end

    // ------------------------------------------------------------------------
    // Buffer reads
    // ------------------------------------------------------------------------

    logic signed [12:0] fill_now;
    logic signed [12:0] ahead;
    logic               issue;

    // A word is read only once its write has been issued, and the read
    // reaches the SRAM at least one edge after the write.
    assign fill_now     = $signed(write_pointer - read_pointer);
    assign ahead        = $signed(read_pointer - window_base);
    assign issue        = placed && !jump && fill_now > 13'sd0 && ahead >= 13'sd0 && ahead < 13'sd3;
    assign read_enable  = issue;
    assign read_address = read_pointer[7:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 13'd0;
            fill         <= 13'sd0;
        end else begin
            fill <= fill_now;
            if (!placed) begin
                read_pointer <= write_pointer;
            end else if (jump) begin
                read_pointer <= jump_position[19:7];
            end else if (ahead < 13'sd0) begin
                read_pointer <= window_base;
            end else if (issue) begin
                read_pointer <= read_pointer + 13'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Words in flight: pin register, SRAM, read register, transport
    // ------------------------------------------------------------------------

    logic [3:0]   tag_valid;
    logic [2:0]   tag_address [4];
    logic [127:0] transport;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_valid <= 4'd0;
        end else if (jump || !placed) begin
            tag_valid <= 4'd0;
        end else begin
            tag_valid <= {tag_valid[2:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        tag_address[0] <= read_pointer[2:0];
        for (int stage = 1; stage < 4; stage++) begin
            tag_address[stage] <= tag_address[stage-1];
        end
        transport <= read_data;
    end

    // ------------------------------------------------------------------------
    // Window slots
    // ------------------------------------------------------------------------

    // An arriving word lands in the slot of its own address, so a window
    // that moved on while the word was in flight still gets it right.
    logic [2:0]   land_stay;
    logic [2:0]   land_shift;
    logic         land;
    logic [127:0] stay_word [3];
    logic [127:0] shift_word [3];
    logic [2:0]   stay_valid;
    logic [2:0]   shift_valid;

    assign land       = tag_valid[3];
    assign land_stay  = tag_address[3] - window_base[2:0];
    assign land_shift = land_stay - 3'd1;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            if (land && land_stay == 3'(k)) begin
                stay_word[k]  = transport;
                stay_valid[k] = 1'b1;
            end else begin
                stay_word[k]  = slot[k];
                stay_valid[k] = slot_valid[k];
            end
            if (land && land_shift == 3'(k)) begin
                shift_word[k]  = transport;
                shift_valid[k] = 1'b1;
            end else if (k < 2) begin
                shift_word[k]  = slot[k+1];
                shift_valid[k] = slot_valid[k+1];
            end else begin
                shift_word[k]  = slot[k];
                shift_valid[k] = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            if (shift) begin
                slot[k] <= shift_word[k];
            end else begin
                slot[k] <= stay_word[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 3'd0;
        end else if (jump || !placed) begin
            slot_valid <= 3'd0;
        end else if (shift) begin
            slot_valid <= shift_valid;
        end else begin
            slot_valid <= stay_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Byte select on the wrap, bit shift in the next cycle
    // ------------------------------------------------------------------------

    logic [255:0] window;
    logic [47:0]  selected;
    logic [2:0]   selected_shift;
    logic         selected_valid;
    logic         selected_replace;

    assign window = {slot[0], slot[1]};

    always_ff @(posedge clk) begin
        selected       <= window[255 - 8 * offset[6:3] -: 48];
        selected_shift <= offset[2:0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            selected_valid   <= 1'b0;
            selected_replace <= 1'b0;
        end else begin
            selected_valid   <= wrap && enable;
            selected_replace <= !send;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            client_data      <= 40'd0;
            client_valid     <= 1'b0;
            replacement_sent <= 1'b0;
        end else if (!enable) begin
            client_data      <= 40'd0;
            client_valid     <= 1'b0;
            replacement_sent <= 1'b0;
        end else begin
            client_valid     <= selected_valid;
            replacement_sent <= selected_valid && selected_replace;
            if (selected_valid) begin
                if (selected_replace) begin
                    client_data <= REPLACEMENT;
                end else begin
                    client_data <= selected[6'd47 - 6'(selected_shift) -: 40];
                end
            end
        end
    end

endmodule
