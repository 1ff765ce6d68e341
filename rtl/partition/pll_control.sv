// ============================================================================
// pll_control.sv
// Start-up placement, holdover, recentering, lock and fill window
// ============================================================================

module pll_control (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               enable,
    input  logic               loop_enable,
    input  logic               frame_lock,
    input  logic               time_valid,
    input  logic               ts_event,
    input  logic               ts_good,
    input  logic               record_valid,
    input  logic               record_time_valid,
    input  logic [22:0]        cfg_delay,
    input  logic [7:0]         cfg_fill_window,
    input  logic               detector_done,
    input  logic signed [15:0] detector_error,
    input  logic [8:0]         detector_target,
    input  logic signed [12:0] fill,
    output logic               detector_start,
    output logic [22:0]        detector_delay,
    output logic               jump,
    output logic               placed,
    output logic               loop_update,
    output logic               clear_integrator,
    output logic               track_nominal,
    output logic               loop_locked,
    output logic               holdover,
    output logic               fill_alarm,
    output logic               holdover_entered,
    output logic               timestamp_overdue,
    output logic               error_valid
);

    // A timestamp is due every 6555 cycles. One that has not come after
    // 8192 cycles counts as missing, because a tributary that stops sends
    // neither a timestamp nor an errored FAS.
    localparam logic [12:0] OVERDUE = 13'h1FFF;

    // Lock thresholds in 1/16 ns: 8 ns and 16 ns, and 8 ns for the sum of
    // the last four errors.
    localparam logic [15:0]       LOCK_ENTER = 16'd128;
    localparam logic [15:0]       LOCK_LEAVE = 16'd256;
    localparam logic signed [9:0] LOCK_SUM   = 10'sd128;

    typedef enum logic [2:0] {
        IDLE     = 3'd0,
        ACQUIRE  = 3'd1,
        PLACING  = 3'd2,
        RUN      = 3'd3,
        HOLDOVER = 3'd4
    } loop_state_t;

    loop_state_t state;
    logic        good_seen;
    logic        placement;
    logic        left_window;
    logic [22:0] delay_active;
    logic [8:0]  target;
    logic [7:0]  window;

    // ------------------------------------------------------------------------
    // Timestamp qualification
    // ------------------------------------------------------------------------

    logic        good;
    logic        broken;
    logic [12:0] since_timestamp;

    assign good   = ts_event && ts_good && record_valid && record_time_valid && time_valid;
    assign broken = (ts_event && !good) || timestamp_overdue || !frame_lock || !time_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            since_timestamp   <= 13'd0;
            timestamp_overdue <= 1'b0;
        end else begin
            timestamp_overdue <= frame_lock && since_timestamp == OVERDUE;
            if (ts_event || !frame_lock) begin
                since_timestamp <= 13'd0;
            end else begin
                since_timestamp <= since_timestamp + 13'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fill window
    // ------------------------------------------------------------------------

    logic signed [12:0] window_low;
    logic signed [12:0] window_high;
    logic               outside;

    assign window_low  = $signed({4'd0, target}) - $signed({5'd0, window});
    assign window_high = $signed({4'd0, target}) + $signed({5'd0, window});
    assign outside     = fill < window_low || fill > window_high;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_alarm <= 1'b0;
        end else begin
            fill_alarm <= placed && outside;
        end
    end

    // ------------------------------------------------------------------------
    // Loop state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state            <= IDLE;
            good_seen        <= 1'b0;
            placement        <= 1'b0;
            placed           <= 1'b0;
            holdover         <= 1'b0;
            left_window      <= 1'b0;
            holdover_entered <= 1'b0;
            detector_start   <= 1'b0;
            detector_delay   <= 23'd0;
            delay_active     <= 23'd0;
            target           <= 9'd0;
            window           <= 8'd0;
            jump             <= 1'b0;
        end else begin
            holdover_entered <= 1'b0;
            detector_start   <= 1'b0;
            jump             <= 1'b0;
            if (!enable) begin
                state       <= IDLE;
                good_seen   <= 1'b0;
                placement   <= 1'b0;
                placed      <= 1'b0;
                holdover    <= 1'b0;
                left_window <= 1'b0;
            end else begin
                case (state)
                    IDLE: begin
                        state     <= ACQUIRE;
                        good_seen <= 1'b0;
                    end
                    ACQUIRE: begin
                        if (broken) begin
                            good_seen <= 1'b0;
                        end else if (good && good_seen) begin
                            state          <= PLACING;
                            placement      <= 1'b1;
                            detector_start <= 1'b1;
                            detector_delay <= cfg_delay;
                        end else if (good) begin
                            good_seen <= 1'b1;
                        end
                    end
                    PLACING: begin
                        if (detector_done) begin
                            state        <= RUN;
                            placement    <= 1'b0;
                            placed       <= 1'b1;
                            holdover     <= 1'b0;
                            jump         <= 1'b1;
                            delay_active <= detector_delay;
                            target       <= detector_target;
                            window       <= cfg_fill_window;
                            good_seen    <= 1'b0;
                        end
                    end
                    RUN: begin
                        if (broken) begin
                            state            <= HOLDOVER;
                            holdover         <= 1'b1;
                            holdover_entered <= 1'b1;
                            good_seen        <= 1'b0;
                            left_window      <= 1'b0;
                        end else if (good) begin
                            detector_start <= 1'b1;
                            detector_delay <= delay_active;
                        end
                    end
                    HOLDOVER: begin
                        if (outside) begin
                            left_window <= 1'b1;
                        end
                        if (broken) begin
                            good_seen <= 1'b0;
                        end else if (good && good_seen && (left_window || outside)) begin
                            state          <= PLACING;
                            placement      <= 1'b1;
                            detector_start <= 1'b1;
                            detector_delay <= cfg_delay;
                        end else if (good && good_seen) begin
                            state          <= RUN;
                            holdover       <= 1'b0;
                            detector_start <= 1'b1;
                            detector_delay <= delay_active;
                        end else if (good) begin
                            good_seen      <= 1'b1;
                            detector_start <= 1'b1;
                            detector_delay <= delay_active;
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Loop updates and lock
    // ------------------------------------------------------------------------

    logic [15:0]       error_magnitude;
    logic [2:0]        near_count;
    logic [1:0]        far_count;
    logic signed [7:0] error_low;
    logic signed [7:0] recent [2];
    logic signed [9:0] recent_three;
    logic signed [9:0] recent_sum;
    logic              settled;

    assign error_valid      = detector_done && !placement;
    assign loop_update      = error_valid && state == RUN && loop_enable;
    assign error_magnitude  = detector_error < 16'sd0 ? 16'(-detector_error) : 16'(detector_error);

    // Registered, because both select the frequency word in front of the
    // NCO adder.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_integrator <= 1'b1;
            track_nominal    <= 1'b1;
        end else begin
            clear_integrator <= !enable || !loop_enable;
            track_nominal    <= !enable || !loop_enable || !placed;
        end
    end

    // Sum of the last four errors
    // Only errors below 8 ns count towards lock, so eight bits hold each one.
    // The sum of the three before the present one is kept ready, so that the
    // lock decision takes a single add.
    assign error_low  = detector_error[7:0];
    assign recent_sum = 10'(error_low) + recent_three;
    assign settled    = recent_sum > -LOCK_SUM && recent_sum < LOCK_SUM;

    always_ff @(posedge clk) begin
        if (error_valid) begin
            recent[0]    <= error_low;
            recent[1]    <= recent[0];
            recent_three <= 10'(error_low) + 10'(recent[0]) + 10'(recent[1]);
        end
    end

    // Lock needs eight errors in a row below 8 ns, the last four of them
    // summing to less than 8 ns. The pull-in of a frequency offset moves the
    // phase by several ns a frame, so a run of four alone can end before the
    // peak of the pull-in.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loop_locked <= 1'b0;
            near_count  <= 3'd0;
            far_count   <= 2'd0;
        end else if (!placed) begin
            loop_locked <= 1'b0;
            near_count  <= 3'd0;
            far_count   <= 2'd0;
        end else if (error_valid) begin
            if (error_magnitude < LOCK_ENTER) begin
                far_count <= 2'd0;
                if (near_count == 3'd7) begin
                    if (settled) begin
                        loop_locked <= 1'b1;
                    end
                end else begin
                    near_count <= near_count + 3'd1;
                end
            end else if (error_magnitude > LOCK_LEAVE) begin
                near_count <= 3'd0;
                if (far_count == 2'd3) begin
                    loop_locked <= 1'b0;
                end else begin
                    far_count <= far_count + 2'd1;
                end
            end else begin
                near_count <= 3'd0;
                far_count  <= 2'd0;
            end
        end
    end

endmodule
