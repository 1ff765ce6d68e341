// ============================================================================
// read_gearbox.sv
// Just-in-time buffer reads and 128-to-40 bit gearbox
// ============================================================================

module read_gearbox (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               enable,
    input  logic               placed,
    input  logic               wrap,
    input  logic               wrap_ahead,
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
    output logic               replacement_sent,
    output logic               stalled
);

    localparam logic [39:0] REPLACEMENT = 40'hAAAAAAAAAA;
    localparam int          LOOKAHEAD   = 4;

    // ------------------------------------------------------------------------
    // Schedule on the lookahead wraps
    // ------------------------------------------------------------------------

    // Every decision is taken four cycles before the pacing wrap that carries
    // it out, and a read is issued only by the wrap whose word first needs
    // the buffer word, so the word lands in its slot just in time.
    logic [12:0] ahead_base;
    logic [6:0]  ahead_offset;
    logic [12:0] read_pointer;
    logic        refill;
    logic [1:0]  lead;

    logic        spans;
    logic        leaves;
    logic        room;
    logic        missing;
    logic        blocked;
    logic        decide;
    logic        send_ahead;
    logic        skip;
    logic        advance_ahead;
    logic        stall;
    logic        issue;

    logic [LOOKAHEAD-1:0] scheduled_send;
    logic                 jumped;

    logic        hold_select;
    logic        hold_start;
    logic        take_jump;
    logic [19:0] hold_bits;
    logic        hold_active;
    logic        hold_long;
    logic        hold_word;
    logic        hold_partial;
    logic        partial_send;
    logic [7:0]  partial_end;
    logic [6:0]  partial_offset;
    logic        partial_spans;
    logic        partial_leaves;

    // A placement that finds the client early while words are being sent
    // does not jump back over them. The schedule instead holds the position
    // for the jump's bits: one replacement word for every 40 bits, then one
    // word that opens with the remaining replacement bits. The choice is
    // registered in the cycle before the jump, from the refill state that
    // the jump cycle will see, so the jump only gates it.
    assign hold_start   = jump && hold_select;
    assign take_jump    = jump && !hold_select;
    assign hold_word    = hold_active && hold_long;
    assign hold_partial = hold_active && !hold_long;

    assign spans   = hold_partial ? partial_spans : ahead_offset > 7'd88;
    assign leaves  = hold_partial ? partial_leaves : ahead_offset >= 7'd88;
    assign missing = spans ? lead == 2'd1 : lead == 2'd0;
    assign blocked = spans && lead == 2'd0;

    // The fill register lags a jump of the read pointer by one cycle, so
    // nothing is read in the cycle after a jump.
    assign room = fill >= 13'sd2 && !jumped;

    // After a jump the position runs on with the NCO while the first words
    // come in, and the words that it passes are never read. Outside refill a
    // lack of words stalls the position, so no client bit is skipped.
    assign decide        = wrap_ahead && placed && !take_jump;
    assign send_ahead    = decide && room && !blocked && !hold_word;
    assign skip          = decide && refill && !send_ahead;
    assign advance_ahead = wrap_ahead && (send_ahead || refill || !placed || take_jump);
    assign stall         = decide && !send_ahead && !refill && !hold_word;
    assign issue         = send_ahead && missing;
    assign partial_send  = send_ahead && hold_partial;
    assign read_enable   = issue;
    assign read_address  = read_pointer[7:0];

    // Both jump sums are formed from registers, and the wrap of the jump
    // cycle only selects the one with the added 40 bits, so it does not run
    // through a carry chain. The detector's delta counts the stalls up to
    // two cycles back, and a stall in the cycle before the jump also takes
    // the added 40 bits.
    logic [19:0] ahead_position;
    logic [19:0] jump_stay;
    logic [19:0] jump_advance;
    logic [19:0] ahead_jump;

    assign ahead_position = {ahead_base, ahead_offset};

    prefix_adder #(
        .WIDTH (20)
    ) u_jump_stay (
        .a   (ahead_position),
        .b   (jump_delta),
        .sum (jump_stay)
    );

    prefix_adder #(
        .WIDTH (20)
    ) u_jump_advance (
        .a   (ahead_position),
        .b   (jump_delta_plus40),
        .sum (jump_advance)
    );

    assign ahead_jump = wrap_ahead || stalled ? jump_advance : jump_stay;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ahead_base   <= 13'd0;
            ahead_offset <= 7'd0;
            refill       <= 1'b1;
        end else if (take_jump) begin
            ahead_base   <= ahead_jump[19:7];
            ahead_offset <= ahead_jump[6:0];
            refill       <= 1'b1;
        end else begin
            if (advance_ahead && hold_partial) begin
                ahead_base   <= ahead_base + 13'(leaves);
                ahead_offset <= partial_offset;
            end else if (advance_ahead) begin
                ahead_base   <= ahead_base + 13'(leaves);
                ahead_offset <= ahead_offset + 7'd40;
            end
            refill <= !placed || (refill && !send_ahead);
        end
    end

    // The lead is the read pointer less the base word, 0 to 2 once placed.
    // In refill it stays 0, because nothing has been read since the jump.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lead <= 2'd0;
        end else if (!placed || take_jump) begin
            lead <= 2'd0;
        end else begin
            lead <= lead + 2'(issue || (skip && leaves)) - 2'(advance_ahead && leaves);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 13'd0;
            fill         <= 13'sd0;
        end else begin
            fill <= $signed(write_pointer - read_pointer);
            if (!placed) begin
                read_pointer <= write_pointer;
            end else if (take_jump) begin
                read_pointer <= ahead_jump[19:7];
            end else if (issue || (skip && leaves)) begin
                read_pointer <= read_pointer + 13'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scheduled_send <= '0;
            jumped         <= 1'b0;
            stalled        <= 1'b0;
        end else begin
            scheduled_send <= {scheduled_send[LOOKAHEAD-2:0], send_ahead};
            jumped         <= take_jump;
            stalled        <= stall;
        end
    end

    // The delta of the jump cycle is the detector's delta plus 40 bits for a
    // stall in this cycle or the one before, which it does not count yet.
    logic        delta_late;
    logic [19:0] hold_delta;

    assign delta_late = stalled || stall;
    assign hold_delta = delta_late ? jump_delta_plus40 : jump_delta;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_select <= 1'b0;
        end else begin
            hold_select <= hold_delta[19] && placed && (!refill || send_ahead);
        end
    end

    // ------------------------------------------------------------------------
    // Hold of an early client
    // ------------------------------------------------------------------------

    // Wraps come at least two cycles apart, and the hold takes effect in the
    // second cycle after the jump, so the registered flag and the partial
    // step below are settled at every wrap that uses them. A replacement
    // word sent for a short buffer during the hold, or before it takes
    // effect, counts as a held word. Where such words exceed the hold, the
    // client leaves late by the rest, as after any stall.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_bits   <= 20'd0;
            hold_active <= 1'b0;
            hold_long   <= 1'b0;
        end else begin
            hold_long <= hold_bits >= 20'd40;
            if (!placed || take_jump || partial_send) begin
                hold_bits   <= 20'd0;
                hold_active <= 1'b0;
            end else if (hold_start) begin
                hold_bits   <= hold_delta[19] ? 20'd0 - hold_delta : 20'd0;
                hold_active <= 1'b0;
            end else if (wrap_ahead && (hold_word || stall)) begin
                hold_bits <= hold_bits >= 20'd40 ? hold_bits - 20'd40 : 20'd0;
            end else begin
                hold_active <= hold_bits != 20'd0;
            end
        end
    end

    // Step of the word that ends the hold, 40 bits less the bits still held
    assign partial_end = {1'b0, ahead_offset} + 8'd40 - {2'd0, hold_bits[5:0]};

    always_ff @(posedge clk) begin
        partial_offset <= partial_end[6:0];
        partial_leaves <= partial_end[7];
        partial_spans  <= partial_end > 8'd128;
    end

    // ------------------------------------------------------------------------
    // Read position on the pacing wraps
    // ------------------------------------------------------------------------

    // The pacing wraps work on the schedule position of four cycles before.
    // It is also the read position that the phase detector compares with
    // the pacing NCO, and a jump reaches it only after the decisions taken
    // before the jump.
    logic [19:0]          position_delay [LOOKAHEAD];
    logic                 send;
    logic [LOOKAHEAD-1:0] scheduled_partial;
    logic                 partial;
    logic [5:0]           partial_shift;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = 0; stage < LOOKAHEAD; stage++) begin
                position_delay[stage] <= 20'd0;
            end
        end else begin
            position_delay[0] <= ahead_position;
            for (int stage = 1; stage < LOOKAHEAD; stage++) begin
                position_delay[stage] <= position_delay[stage-1];
            end
        end
    end

    assign read_position = position_delay[LOOKAHEAD-1];
    assign send          = scheduled_send[LOOKAHEAD-1];
    assign partial       = scheduled_partial[LOOKAHEAD-1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scheduled_partial <= '0;
        end else begin
            scheduled_partial <= {scheduled_partial[LOOKAHEAD-2:0], partial_send};
        end
    end

    // The held bits reach the port four cycles after the schedule ends the
    // hold, long before the next placement can start another one.
    always_ff @(posedge clk) begin
        if (partial_send) begin
            partial_shift <= hold_bits[5:0];
        end
    end

    // ------------------------------------------------------------------------
    // Words in flight: pin register, SRAM, read register
    // ------------------------------------------------------------------------

    // A word that the schedule reads for a word spanning two buffer words
    // lands as the next word, any other one as the base word.
    logic [2:0] landing;
    logic [2:0] landing_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            landing <= 3'd0;
        end else begin
            landing <= {landing[1:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        landing_next <= {landing_next[1:0], spans};
    end

    // ------------------------------------------------------------------------
    // Window of the base word and the word after it
    // ------------------------------------------------------------------------

    // The window shifts on the pacing wrap that leaves the base word. The
    // shift only steers the word registers, so its load stays off the byte
    // select.
    logic [LOOKAHEAD-1:0] scheduled_shift;
    logic                 shift;
    logic [127:0]         base_word;
    logic [127:0]         next_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scheduled_shift <= '0;
        end else begin
            scheduled_shift <= {scheduled_shift[LOOKAHEAD-2:0], advance_ahead && leaves};
        end
    end

    assign shift = scheduled_shift[LOOKAHEAD-1];

    always_ff @(posedge clk) begin
        if (landing[2] && !landing_next[2]) begin
            base_word <= read_data;
        end else if (shift) begin
            base_word <= next_word;
        end
        if (landing[2] && landing_next[2]) begin
            next_word <= read_data;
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
    logic         selected_partial;
    logic [39:0]  word;
    logic [79:0]  padded;

    assign window = {base_word, next_word};

    always_ff @(posedge clk) begin
        selected       <= window[255 - 8 * read_position[6:3] -: 48];
        selected_shift <= read_position[2:0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            selected_valid   <= 1'b0;
            selected_replace <= 1'b0;
            selected_partial <= 1'b0;
        end else begin
            selected_valid   <= wrap && enable;
            selected_replace <= !send;
            selected_partial <= partial;
        end
    end

    // The word that ends a hold opens with the bits still held.
    assign word   = selected[6'd47 - 6'(selected_shift) -: 40];
    assign padded = {REPLACEMENT, word} >> partial_shift;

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
            replacement_sent <= selected_valid && (selected_replace || selected_partial);
            if (selected_valid) begin
                if (selected_replace) begin
                    client_data <= REPLACEMENT;
                end else if (selected_partial) begin
                    client_data <= padded[39:0];
                end else begin
                    client_data <= word;
                end
            end
        end
    end

endmodule
