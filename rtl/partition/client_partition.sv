// ============================================================================
// client_partition.sv
// One client demapper: framer, buffer, gearbox and PLL
// ============================================================================

module client_partition #(
    parameter int LOOP_WIDTH = 20
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic [23:0] trib_data,
    input  logic [1:0]  trib_count,
    input  logic [19:0] time_count,
    input  logic        time_valid,
    input  logic        cfg_enable,
    input  logic        cfg_loop_enable,
    input  logic [22:0] cfg_delay,
    input  logic [31:0] cfg_nominal_freq,
    input  logic [3:0]  cfg_kp_shift,
    input  logic [3:0]  cfg_ki_shift,
    input  logic [7:0]  cfg_fill_window,
    input  logic        cfg_inject,
    input  logic        cfg_inject_target,
    input  logic [1:0]  cfg_inject_copy,
    input  logic [4:0]  cfg_inject_bit,
    output logic        sts_frame_lock,
    output logic        sts_loop_locked,
    output logic        sts_holdover,
    output logic        sts_fill_alarm,
    output logic        sts_frame_lost,
    output logic        sts_timestamp_missing,
    output logic        sts_gmp_crc_error,
    output logic        sts_replacement_sent,
    output logic        sts_integrator_disagree,
    output logic        sts_frequency_disagree,
    output logic        sts_holdover_entered,
    output logic [13:0] sts_cm,
    output logic [4:0]  sts_cnd,
    output logic [8:0]  sts_fill,
    output logic [31:0] sts_freq,
    output logic [15:0] sts_phase_error,
    output logic [22:0] sts_transit,
    output logic [39:0] client_data,
    output logic        client_valid,
    output logic [31:0] client_freq,
    input  logic        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    // Chains are stitched after placement.
    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic       rst_n;
    logic [2:0] rst_copy_n;

    reset_sync u_reset_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_n)
    );

    // One synchronizer for each copy of the loop state, so that one upset
    // in a reset path clears one copy only.
    reset_sync u_reset_copy0 (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_copy_n[0])
    );

    reset_sync u_reset_copy1 (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_copy_n[1])
    );

    reset_sync u_reset_copy2 (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_copy_n[2])
    );

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    // These take the pins with no reset logic in front, and settle within
    // the reset pulse.
    logic [23:0] trib_data_q;
    logic [1:0]  trib_count_q;
    logic [19:0] time_count_q;
    logic        time_valid_q;
    logic        enable_q;
    logic        loop_enable_q;
    logic [22:0] delay_q;
    logic [31:0] nominal_freq_q;
    logic [3:0]  kp_shift_q;
    logic [3:0]  ki_shift_q;
    logic [7:0]  fill_window_q;
    logic        inject_q;
    logic        inject_target_q;
    logic [1:0]  inject_copy_q;
    logic [4:0]  inject_bit_q;

    always_ff @(posedge clk_core) begin
        trib_data_q     <= trib_data;
        trib_count_q    <= trib_count;
        time_count_q    <= time_count;
        time_valid_q    <= time_valid;
        enable_q        <= cfg_enable;
        loop_enable_q   <= cfg_loop_enable;
        delay_q         <= cfg_delay;
        nominal_freq_q  <= cfg_nominal_freq;
        kp_shift_q      <= cfg_kp_shift;
        ki_shift_q      <= cfg_ki_shift;
        fill_window_q   <= cfg_fill_window;
        inject_q        <= cfg_inject;
        inject_target_q <= cfg_inject_target;
        inject_copy_q   <= cfg_inject_copy;
        inject_bit_q    <= cfg_inject_bit;
    end

    // ------------------------------------------------------------------------
    // ODU1 framer
    // ------------------------------------------------------------------------

    logic [23:0] byte_data;
    logic [2:0]  byte_payload;
    logic        payload_start;
    logic        frame_start;
    logic        deliver;
    logic [7:0]  jc1;
    logic [7:0]  jc2;
    logic [7:0]  jc3;
    logic [7:0]  jc4;
    logic [7:0]  jc5;
    logic        jc_done;
    logic        cnd_done;
    logic        ts_event;
    logic        ts_good;
    logic [26:0] ts_value;
    logic        frame_lock;
    logic        frame_lost;

    odu1_framer u_framer (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .in_data       (trib_data_q),
        .in_count      (trib_count_q),
        .byte_data     (byte_data),
        .byte_payload  (byte_payload),
        .payload_start (payload_start),
        .frame_start   (frame_start),
        .deliver       (deliver),
        .jc1           (jc1),
        .jc2           (jc2),
        .jc3           (jc3),
        .jc4           (jc4),
        .jc5           (jc5),
        .jc_done       (jc_done),
        .cnd_done      (cnd_done),
        .ts_event      (ts_event),
        .ts_good       (ts_good),
        .ts_value      (ts_value),
        .frame_lock    (frame_lock),
        .frame_lost    (frame_lost)
    );

    // ------------------------------------------------------------------------
    // GMP decoder
    // ------------------------------------------------------------------------

    logic [23:0] data_bytes;
    logic [1:0]  data_count;
    logic        data_first;
    logic        data_frame_start;
    logic [13:0] cm;
    logic [4:0]  cnd;
    logic        gmp_crc_error;

    gmp_decoder u_gmp (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .byte_data        (byte_data),
        .byte_payload     (byte_payload),
        .payload_start    (payload_start),
        .frame_start      (frame_start),
        .deliver          (deliver),
        .jc1              (jc1),
        .jc2              (jc2),
        .jc3              (jc3),
        .jc4              (jc4),
        .jc5              (jc5),
        .jc_done          (jc_done),
        .cnd_done         (cnd_done),
        .data_bytes       (data_bytes),
        .data_count       (data_count),
        .data_first       (data_first),
        .data_frame_start (data_frame_start),
        .cm               (cm),
        .cnd              (cnd),
        .crc_error        (gmp_crc_error)
    );

    // ------------------------------------------------------------------------
    // Write packer
    // ------------------------------------------------------------------------

    logic               write_running;
    logic [127:0]       word_data;
    logic               word_valid;
    logic [7:0]         word_address;
    logic [12:0]        write_pointer;
    logic [19:0]        record_position;
    logic [19:0]        record_time;
    logic               record_valid;
    logic               record_time_valid;
    logic               record_strobe;
    logic signed [12:0] fill;

    assign write_running = enable_q;

    write_packer u_packer (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .enable            (write_running),
        .data_bytes        (data_bytes),
        .data_count        (data_count),
        .data_first        (data_first),
        .data_frame_start  (data_frame_start),
        .time_now          (time_count_q),
        .time_valid        (time_valid_q),
        .fill              (fill),
        .word_data         (word_data),
        .word_valid        (word_valid),
        .word_address      (word_address),
        .write_pointer     (write_pointer),
        .record_position   (record_position),
        .record_time       (record_time),
        .record_valid      (record_valid),
        .record_time_valid (record_time_valid),
        .record_strobe     (record_strobe)
    );

    // ------------------------------------------------------------------------
    // Elastic buffer
    // ------------------------------------------------------------------------

    logic         read_enable;
    logic [7:0]   read_address;
    logic [127:0] read_data;

    elastic_buffer u_buffer (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .write_enable  (word_valid),
        .write_address (word_address),
        .write_data    (word_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // ------------------------------------------------------------------------
    // NCO and read gearbox
    // ------------------------------------------------------------------------

    logic [31:0] frequency_ahead;
    logic [31:0] frequency_paced;
    logic [7:0]  nco_phase;
    logic        nco_wrap;
    logic        nco_wrap_ahead;
    logic        placed;
    logic        jump;
    logic [19:0] jump_delta;
    logic [19:0] jump_delta_plus40;
    logic [19:0] read_position;
    logic        replacement_sent;
    logic        stalled;

    nco u_nco (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .frequency_ahead (frequency_ahead),
        .frequency_paced (frequency_paced),
        .phase           (nco_phase),
        .wrap            (nco_wrap),
        .wrap_ahead      (nco_wrap_ahead)
    );

    read_gearbox u_gearbox (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .enable            (enable_q),
        .placed            (placed),
        .wrap              (nco_wrap),
        .wrap_ahead        (nco_wrap_ahead),
        .jump              (jump),
        .jump_delta        (jump_delta),
        .jump_delta_plus40 (jump_delta_plus40),
        .write_pointer     (write_pointer),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .read_data         (read_data),
        .read_position     (read_position),
        .fill              (fill),
        .client_data       (client_data),
        .client_valid      (client_valid),
        .replacement_sent  (replacement_sent),
        .stalled           (stalled)
    );

    // ------------------------------------------------------------------------
    // Phase detector
    // ------------------------------------------------------------------------

    logic               detector_start;
    logic [22:0]        detector_delay;
    logic               detector_done;
    logic signed [15:0] detector_error;
    logic [22:0]        detector_transit;
    logic [8:0]         detector_target;

    phase_detector u_detector (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .time_now          (time_count_q),
        .nco_phase         (nco_phase),
        .read_position     (read_position),
        .write_pointer     (write_pointer),
        .placed            (placed),
        .stalled           (stalled),
        .record_strobe     (record_strobe),
        .record_position   (record_position),
        .record_time       (record_time),
        .start             (detector_start),
        .delay             (detector_delay),
        .timestamp         (ts_value),
        .done              (detector_done),
        .error             (detector_error),
        .transit           (detector_transit),
        .fill_target       (detector_target),
        .jump_delta        (jump_delta),
        .jump_delta_plus40 (jump_delta_plus40)
    );

    // ------------------------------------------------------------------------
    // Loop control and filter
    // ------------------------------------------------------------------------

    logic loop_update;
    logic clear_integrator;
    logic track_nominal;
    logic loop_locked;
    logic holdover;
    logic fill_alarm;
    logic holdover_entered;
    logic timestamp_overdue;
    logic error_valid;
    logic integrator_disagree;
    logic frequency_disagree;

    pll_control u_control (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .enable            (enable_q),
        .loop_enable       (loop_enable_q),
        .frame_lock        (frame_lock),
        .time_valid        (time_valid_q),
        .ts_event          (ts_event),
        .ts_good           (ts_good),
        .record_valid      (record_valid),
        .record_time_valid (record_time_valid),
        .cfg_delay         (delay_q),
        .cfg_fill_window   (fill_window_q),
        .detector_done     (detector_done),
        .detector_error    (detector_error),
        .detector_target   (detector_target),
        .fill              (fill),
        .detector_start    (detector_start),
        .detector_delay    (detector_delay),
        .jump              (jump),
        .placed            (placed),
        .loop_update       (loop_update),
        .clear_integrator  (clear_integrator),
        .track_nominal     (track_nominal),
        .loop_locked       (loop_locked),
        .holdover          (holdover),
        .fill_alarm        (fill_alarm),
        .holdover_entered  (holdover_entered),
        .timestamp_overdue (timestamp_overdue),
        .error_valid       (error_valid)
    );

    loop_filter #(
        .LOOP_WIDTH (LOOP_WIDTH)
    ) u_loop (
        .clk                 (clk_core),
        .rst_n               (rst_n),
        .rst_copy_n          (rst_copy_n),
        .update              (loop_update),
        .error               (detector_error),
        .kp_shift            (kp_shift_q),
        .ki_shift            (ki_shift_q),
        .nominal_freq        (nominal_freq_q),
        .clear_integrator    (clear_integrator),
        .track_nominal       (track_nominal),
        .inject              (inject_q),
        .inject_target       (inject_target_q),
        .inject_copy         (inject_copy_q),
        .inject_bit          (inject_bit_q),
        .frequency_ahead     (frequency_ahead),
        .integrator_disagree (integrator_disagree),
        .frequency_disagree  (frequency_disagree)
    );

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    // client_freq takes the word that the pacing accumulator adds in the
    // next cycle, so the pin shows the frequency word of its own cycle.
    // The south-edge copy follows one cycle later, so that it is a register
    // of its own and not merged with the north-edge one.
    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            client_freq <= 32'h757EFA3D;
            sts_freq    <= 32'h757EFA3D;
        end else begin
            client_freq <= frequency_paced;
            sts_freq    <= client_freq;
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            sts_frame_lock          <= 1'b0;
            sts_loop_locked         <= 1'b0;
            sts_holdover            <= 1'b0;
            sts_fill_alarm          <= 1'b0;
            sts_frame_lost          <= 1'b0;
            sts_timestamp_missing   <= 1'b0;
            sts_gmp_crc_error       <= 1'b0;
            sts_replacement_sent    <= 1'b0;
            sts_integrator_disagree <= 1'b0;
            sts_frequency_disagree  <= 1'b0;
            sts_holdover_entered    <= 1'b0;
            sts_cm                  <= 14'd0;
            sts_cnd                 <= 5'd0;
            sts_fill                <= 9'd0;
            sts_phase_error         <= 16'd0;
            sts_transit             <= 23'd0;
        end else begin
            sts_frame_lock          <= frame_lock;
            sts_loop_locked         <= loop_locked;
            sts_holdover            <= holdover;
            sts_fill_alarm          <= fill_alarm;
            sts_frame_lost          <= frame_lost;
            sts_timestamp_missing   <= (ts_event && !ts_good) || timestamp_overdue;
            sts_gmp_crc_error       <= gmp_crc_error;
            sts_replacement_sent    <= replacement_sent;
            sts_integrator_disagree <= integrator_disagree;
            sts_frequency_disagree  <= frequency_disagree;
            sts_holdover_entered    <= holdover_entered;
            sts_cm                  <= cm;
            sts_cnd                 <= cnd;
            if (fill < 13'sd0) begin
                sts_fill <= 9'd0;
            end else if (fill > 13'sd511) begin
                sts_fill <= 9'd511;
            end else begin
                sts_fill <= fill[8:0];
            end
            if (error_valid) begin
                sts_phase_error <= detector_error;
            end
            if (detector_done) begin
                sts_transit <= detector_transit;
            end
        end
    end

endmodule
