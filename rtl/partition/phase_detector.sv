// ============================================================================
// phase_detector.sv
// Phase error, transit, fill target and placement offset
// ============================================================================

module phase_detector (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [19:0]        time_now,
    input  logic [7:0]         nco_phase,
    input  logic [19:0]        read_position,
    input  logic [12:0]        write_pointer,
    input  logic               placed,
    input  logic               stalled,
    input  logic               record_strobe,
    input  logic [19:0]        record_position,
    input  logic [19:0]        record_time,
    input  logic               start,
    input  logic [22:0]        delay,
    input  logic [26:0]        timestamp,
    output logic               done,
    output logic signed [15:0] error,
    output logic [22:0]        transit,
    output logic [8:0]         fill_target,
    output logic [19:0]        jump_delta,
    output logic [19:0]        jump_delta_plus40
);

    // Transport lag of the time count, 41.35 ns in 1/16 ns.
    localparam logic [26:0] TIME_LAG = 27'd662;

    // Nominal bit period scalings, each with 18 constant bits:
    // 1/32 bit to 1/16 ns is 13333 / 2^16, 1/16 ns to 1/32 bit is
    // 161061 / 2^15 and ns to 128-bit words is 2517 / 2^17.
    localparam int          SCALE_WIDTH    = 18;
    localparam logic [17:0] BITS_TO_TIME   = 18'd13333;
    localparam logic [17:0] TIME_TO_BITS   = 18'd161061;
    localparam logic [17:0] TIME_TO_WORDS  = 18'd2517;

    // Fill range kept by a placement, in words.
    localparam logic signed [12:0] PLACE_FILL_LOW  = 13'sd6;
    localparam logic signed [12:0] PLACE_FILL_HIGH = 13'sd250;

    // A target above the placement's range is latched as 511 words, so that
    // a fill held at 250 words or more lies outside any fill window.
    localparam logic [8:0] TARGET_BEYOND = 9'd511;

    // ------------------------------------------------------------------------
    // Probe of local time and read position, two stages
    // ------------------------------------------------------------------------

    logic [19:0] sample_time;
    logic [7:0]  sample_phase;
    logic [19:0] sample_read;
    logic [12:0] sample_write;
    logic [19:0] probe_time;
    logic [7:0]  probe_phase;
    logic [19:0] probe_read;
    logic [12:0] probe_write;
    logic [10:0] distance_low;
    logic [19:0] probe_distance;

    // The distance is subtracted in two halves, one in each stage. A new
    // record can meet an old low half only in the cycles before arming.
    always_ff @(posedge clk) begin
        sample_time    <= time_now;
        sample_phase   <= nco_phase;
        sample_read    <= read_position;
        sample_write   <= write_pointer;
        distance_low   <= {1'b0, record_position[9:0]} - {1'b0, read_position[9:0]};
        probe_time     <= sample_time;
        probe_phase    <= sample_phase;
        probe_read     <= sample_read;
        probe_write    <= sample_write;
        probe_distance <= {record_position[19:10] - sample_read[19:10] - 10'(distance_low[10]), distance_low[9:0]};
    end

    // ------------------------------------------------------------------------
    // Snapshot when the read position reaches the timestamped bit
    // ------------------------------------------------------------------------

    // Taking the snapshot close to the bit keeps the extrapolation at the
    // nominal bit period short. Without a placed read position it is taken
    // when the timestamp is checked.
    logic [1:0]  arm_delay;
    logic        armed;
    logic        taken;
    logic        take;
    logic        capture;
    logic [19:0] snap_time;
    logic [7:0]  snap_phase;
    logic [19:0] snap_read;
    logic [12:0] snap_write;
    logic [19:0] snap_distance;

    assign take    = armed && placed && $signed(probe_distance) < 20'sd80;
    assign capture = take || (start && !taken);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arm_delay <= 2'd0;
            armed     <= 1'b0;
            taken     <= 1'b0;
        end else begin
            arm_delay <= {arm_delay[0], record_strobe};
            if (record_strobe) begin
                armed <= 1'b0;
                taken <= 1'b0;
            end else if (arm_delay[1]) begin
                armed <= 1'b1;
            end else if (take) begin
                armed <= 1'b0;
                taken <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            snap_time     <= probe_time;
            snap_phase    <= probe_phase;
            snap_read     <= probe_read;
            snap_write    <= probe_write;
            snap_distance <= probe_distance;
        end
    end

    // ------------------------------------------------------------------------
    // Operands, one add a step
    // ------------------------------------------------------------------------

    logic [26:0]        held_timestamp;
    logic [22:0]        held_delay;
    logic [19:0]        held_record_time;
    logic [5:0]         step;
    logic [26:0]        local_time;
    logic [26:0]        due_time;
    logic [26:0]        arrival_time;
    logic [19:0]        distance_ahead;
    logic [10:0]        phase_fraction;
    logic [23:0]        arrival;
    logic [14:0]        lead_low;
    logic signed [26:0] lead;
    logic signed [25:0] bits;
    logic [12:0]        headroom_low;
    logic signed [23:0] headroom;

    always_ff @(posedge clk) begin
        if (start) begin
            held_timestamp   <= timestamp;
            held_delay       <= delay;
            held_record_time <= record_time;
        end
    end

    // Bits between the NCO phase and the timestamped bit are counted in
    // 1/32 bit, and the accumulator fraction 40 * A / 2^32 bits is 5 * A[31:24].
    // The lead and the headroom are subtracted in two halves with the
    // borrow registered between them, because a full subtract of their
    // width misses the period.
    always_ff @(posedge clk) begin
        if (step[0]) begin
            local_time     <= {snap_time, 7'd0} + TIME_LAG;
            due_time       <= held_timestamp + {held_delay, 4'd0};
            arrival_time   <= {held_record_time, 7'd0} + TIME_LAG;
            distance_ahead <= snap_distance + 20'd40;
            phase_fraction <= {1'b0, snap_phase, 2'd0} + {3'd0, snap_phase};
        end
        if (step[1]) begin
            lead_low <= {1'b0, due_time[13:0]} - {1'b0, local_time[13:0]};
            arrival  <= 24'((arrival_time - held_timestamp) >> 3);
            bits     <= $signed({distance_ahead[19], distance_ahead, 5'd0}) - $signed({15'd0, phase_fraction});
        end
        if (step[2]) begin
            lead    <= $signed({due_time[26:14] - local_time[26:14] - 13'(lead_low[14]), lead_low[13:0]});
            transit <= arrival[23:1] + 23'(arrival[0]);
        end
        if (step[3]) begin
            headroom_low <= {1'b0, held_delay[11:0]} - {1'b0, transit[11:0]};
        end
        if (step[4]) begin
            headroom <= $signed({{1'b0, held_delay[22:12]} - {1'b0, transit[22:12]} - 12'(headroom_low[12]), headroom_low[11:0]});
        end
    end

    // ------------------------------------------------------------------------
    // Scalings
    // ------------------------------------------------------------------------

    logic signed [43:0] bits_time;
    logic signed [44:0] lead_bits;
    logic signed [41:0] headroom_words;
    logic signed [23:0] headroom_positive;
    logic               scaled;
    logic               lead_scaled;
    logic               headroom_scaled;

    assign headroom_positive = headroom[23] ? 24'sd0 : headroom;

    serial_multiplier #(
        .WIDTH          (26),
        .CONSTANT_WIDTH (SCALE_WIDTH),
        .CONSTANT       (BITS_TO_TIME)
    ) u_bits_to_time (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (step[5]),
        .operand (bits),
        .product (bits_time),
        .done    (scaled)
    );

    serial_multiplier #(
        .WIDTH          (27),
        .CONSTANT_WIDTH (SCALE_WIDTH),
        .CONSTANT       (TIME_TO_BITS)
    ) u_time_to_bits (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (step[5]),
        .operand (lead),
        .product (lead_bits),
        .done    (lead_scaled)
    );

    serial_multiplier #(
        .WIDTH          (24),
        .CONSTANT_WIDTH (SCALE_WIDTH),
        .CONSTANT       (TIME_TO_WORDS)
    ) u_time_to_words (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (step[5]),
        .operand (headroom_positive),
        .product (headroom_words),
        .done    (headroom_scaled)
    );

    // ------------------------------------------------------------------------
    // Error, placement offset and target
    // ------------------------------------------------------------------------

    logic               results_ready;
    logic [6:0]         finish;
    logic signed [26:0] error_wrapped;
    logic [24:0]        offset_fine;
    logic [19:0]        offset;
    logic [12:0]        placed_word;
    logic signed [12:0] placed_fill;
    logic signed [12:0] clamp_words;
    logic [24:0]        target_words;

    assign results_ready = scaled && lead_scaled && headroom_scaled;

    // The error is taken modulo 2^27 and then saturated to 16 bits.
    always_ff @(posedge clk) begin
        if (results_ready) begin
            error_wrapped <= 27'(bits_time >>> 16) - lead;
            offset_fine   <= 25'(bits) - 25'(lead_bits >>> 15);
            target_words  <= 25'(headroom_words >>> 17);
        end
        if (finish[0]) begin
            if (error_wrapped[26:15] == '0 || error_wrapped[26:15] == '1) begin
                error <= error_wrapped[15:0];
            end else if (error_wrapped[26]) begin
                error <= -16'sh8000;
            end else begin
                error <= 16'sh7FFF;
            end
            if (target_words > 25'(PLACE_FILL_HIGH)) begin
                fill_target <= TARGET_BEYOND;
            end else begin
                fill_target <= target_words[8:0];
            end
            offset <= 20'((offset_fine + 25'd16) >> 5);
        end
    end

    // Placement keeps the fill inside the buffer by moving the read position
    // in whole words, so the bit offset of the result is kept.
    always_ff @(posedge clk) begin
        if (finish[1]) begin
            placed_word <= 13'((snap_read + offset) >> 7);
        end
        if (finish[2]) begin
            placed_fill <= $signed(snap_write - placed_word);
        end
        if (finish[3]) begin
            if (placed_fill < PLACE_FILL_LOW) begin
                clamp_words <= placed_fill - PLACE_FILL_LOW;
            end else if (placed_fill > PLACE_FILL_HIGH) begin
                clamp_words <= placed_fill - PLACE_FILL_HIGH;
            end else begin
                clamp_words <= 13'sd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Jump, counted from the snapshot
    // ------------------------------------------------------------------------

    // Every wrap that sends a replacement word for a short buffer leaves the
    // read position 40 bits further behind the NCO, and the snapshot does
    // not see it. The jump therefore collects 40 bits for each such wrap
    // from the snapshot on, starting with the stalls of the last six cycles,
    // which the sampled position does not yet show. The offset and the
    // clamp are added in their own cycles, and a stall of those cycles is
    // carried to the next one. Wraps come at least two cycles apart.
    logic [4:0]  stall_history;
    logic [2:0]  stalls_unseen;
    logic        owed;
    logic [19:0] slip;
    logic [19:0] slip_plus40;
    logic [19:0] jump_addend;

    assign stalls_unseen = 3'(stalled) + 3'(stall_history[0]) + 3'(stall_history[1])
                         + 3'(stall_history[2]) + 3'(stall_history[3]) + 3'(stall_history[4]);

    always_comb begin
        case ({owed, stalled})
            2'b00: begin
                slip        = 20'd0;
                slip_plus40 = 20'd40;
            end
            2'b11: begin
                slip        = 20'd80;
                slip_plus40 = 20'd120;
            end
            default: begin
                slip        = 20'd40;
                slip_plus40 = 20'd80;
            end
        endcase
        if (finish[4]) begin
            jump_addend = offset;
        end else if (finish[5]) begin
            jump_addend = {clamp_words, 7'd0};
        end else begin
            jump_addend = slip;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stall_history <= 5'd0;
            owed          <= 1'b0;
        end else begin
            stall_history <= {stall_history[3:0], stalled};
            owed          <= (finish[4] || finish[5]) && (owed || stalled);
        end
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            jump_delta <= 20'd40 * 20'(stalls_unseen);
        end else begin
            jump_delta <= jump_delta + jump_addend;
        end
        if (finish[6]) begin
            jump_delta_plus40 <= jump_delta + slip_plus40;
        end else begin
            jump_delta_plus40 <= jump_delta_plus40 + (stalled ? 20'd40 : 20'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step   <= 6'd0;
            finish <= 7'd0;
            done   <= 1'b0;
        end else begin
            step   <= {step[4:0], start};
            finish <= {finish[5:0], results_ready};
            done   <= finish[6];
        end
    end

endmodule
