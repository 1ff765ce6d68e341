// ============================================================================
// demapper.sv
// Dingo-Laysan demapper top level
// ============================================================================

module demapper (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic [79:0] otu_data,

    output logic [39:0] client0_data,
    output logic        client0_valid,
    output logic [31:0] client0_freq,
    output logic [39:0] client1_data,
    output logic        client1_valid,
    output logic [31:0] client1_freq,
    output logic [39:0] client2_data,
    output logic        client2_valid,
    output logic [31:0] client2_freq,
    output logic [39:0] client3_data,
    output logic        client3_valid,
    output logic [31:0] client3_freq,

    input  logic        clk_axi,
    input  logic        rst_axi_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    input  logic        clk_tref,
    input  logic        rst_tref_n,
    input  logic        tref_sync,

    input  logic        scan_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [19:0] scan_out
);

    // ========================================================================
    // Resets
    // ========================================================================

    // Each synchronized reset is also sampled as data by another domain.
    /* verilator lint_off SYNCASYNCNET */
    logic core_rst_n;
    logic axi_rst_n;
    logic tref_rst_n;
    /* verilator lint_on SYNCASYNCNET */

    reset_sync u_reset_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_reset_axi (
        .clk       (clk_axi),
        .rst_in_n  (rst_axi_n),
        .scan_mode (scan_mode),
        .rst_out_n (axi_rst_n)
    );

    reset_sync_async u_reset_tref (
        .clk       (clk_tref),
        .rst_in_n  (rst_tref_n),
        .scan_mode (scan_mode),
        .rst_out_n (tref_rst_n)
    );

    // ========================================================================
    // Line side
    // ========================================================================

    logic [79:0] aligned_data;
    logic        aligned_first;
    logic        offset_locked;
    logic        in_frame;
    logic [6:0]  frame_offset;
    logic        frame_lost;
    logic        fas_error;

    frame_aligner u_aligner (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .otu_data      (otu_data),
        .aligned_data  (aligned_data),
        .aligned_first (aligned_first),
        .offset_locked (offset_locked),
        .in_frame      (in_frame),
        .frame_offset  (frame_offset),
        .frame_lost    (frame_lost),
        .fas_error     (fas_error)
    );

    logic [79:0] descrambled_data;

    descrambler u_descrambler (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .aligned_data     (aligned_data),
        .aligned_first    (aligned_first),
        .descrambled_data (descrambled_data)
    );

    logic [1:0] row;
    logic [8:0] row_word;
    logic [1:0] justified_slot;
    logic       njo_data;
    logic       pjo_stuff;
    logic       mfas_error;

    odu2_overhead u_overhead (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .aligned_first    (aligned_first),
        .mfas_byte        (descrambled_data[31:24]),
        .jc_bits          (descrambled_data[33:32]),
        .offset_locked    (offset_locked),
        .in_frame         (in_frame),
        .row              (row),
        .row_word         (row_word),
        .justified_slot   (justified_slot),
        .njo_data         (njo_data),
        .pjo_stuff        (pjo_stuff),
        .mfas_error       (mfas_error)
    );

    logic [3:0][23:0] slot_data;
    logic [3:0][1:0]  slot_count;

    amp_demux u_demux (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .descrambled_data (descrambled_data),
        .row              (row),
        .row_word         (row_word),
        .justified_slot   (justified_slot),
        .njo_data         (njo_data),
        .pjo_stuff        (pjo_stuff),
        .slot_data        (slot_data),
        .slot_count       (slot_count)
    );

    // ========================================================================
    // Network time
    // ========================================================================

    logic [19:0] reference_gray;
    logic [19:0] reference_captured;
    logic        reference_toggle;

    network_time_reference u_time_reference (
        .clk_tref       (clk_tref),
        .rst_n          (tref_rst_n),
        .tref_sync      (tref_sync),
        .gray_count     (reference_gray),
        .captured_count (reference_captured),
        .epoch_toggle   (reference_toggle)
    );

    logic [19:0] time_count;
    logic        time_valid;
    logic        time_lost;
    logic        epoch_seen;

    network_time u_time (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .gray_count      (reference_gray),
        .captured_count  (reference_captured),
        .epoch_toggle    (reference_toggle),
        .reference_rst_n (tref_rst_n),
        .time_count      (time_count),
        .time_valid      (time_valid),
        .time_lost       (time_lost),
        .epoch_seen      (epoch_seen)
    );

    // ========================================================================
    // Partition links
    // ========================================================================

    // Counting from the oldest bit of an aligned word on otu_data, the trib
    // pins are driven by the seventh register: line word, previous word,
    // aligned word, descrambled word, demultiplexer, and the two link stages
    // below. The time bus leaves the network time unit from its output
    // register, which is its first link stage, and each partition has its
    // own pins register as the second.
    logic [23:0] partition_trib_data  [4];
    logic [1:0]  partition_trib_count [4];
    logic [19:0] partition_time_count [4];
    logic        partition_time_valid [4];

    for (genvar n = 0; n < 4; n++) begin : g_link
        logic [1:0]  delivered_count;
        logic [25:0] trib_link;

        // in_frame rises and falls as word 0 of a frame reaches the
        // demultiplexer's output register, so whole frames are delivered
        assign delivered_count = in_frame ? slot_count[n] : 2'd0;

        link_register #(
            .WIDTH (26)
        ) u_trib_link (
            .clk   (clk_core),
            .rst_n (core_rst_n),
            .d     ({slot_data[n], delivered_count}),
            .q     (trib_link)
        );

        link_register #(
            .WIDTH (26)
        ) u_trib_pins (
            .clk   (clk_core),
            .rst_n (core_rst_n),
            .d     (trib_link),
            .q     ({partition_trib_data[n], partition_trib_count[n]})
        );

        link_register #(
            .WIDTH (21)
        ) u_time_pins (
            .clk   (clk_core),
            .rst_n (core_rst_n),
            .d     ({time_valid, time_count}),
            .q     ({partition_time_valid[n], partition_time_count[n]})
        );
    end

    // ========================================================================
    // Register file
    // ========================================================================

    logic        request_toggle;
    logic        request_write;
    logic [11:2] request_address;
    logic [31:0] request_wdata;
    logic [3:0]  request_wstrb;
    logic        write_ack_toggle;
    logic        write_ack_hit;
    logic        read_ack_toggle;
    logic        read_ack_hit;
    logic [31:0] read_ack_data;
    logic        core_up;

    axi_slave u_axi (
        .clk_axi          (clk_axi),
        .rst_n            (axi_rst_n),
        .core_up          (core_up),
        .s_axi_awaddr     (s_axi_awaddr[11:2]),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr[11:2]),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .request_toggle   (request_toggle),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_wdata    (request_wdata),
        .request_wstrb    (request_wstrb),
        .write_ack_toggle (write_ack_toggle),
        .write_ack_hit    (write_ack_hit),
        .read_ack_toggle  (read_ack_toggle),
        .read_ack_hit     (read_ack_hit),
        .read_ack_data    (read_ack_data)
    );

    // Stop 0 is the global bank and stop n + 1 client bank n, from west to
    // east. The last stop turns the bus into the return path, which runs
    // back west through every client bank.
    logic        bus_valid;
    logic        bus_write;
    logic [11:2] bus_address;
    logic [31:0] bus_wdata;
    logic [3:0]  bus_wstrb;

    logic        stop_valid   [5];
    logic        stop_write   [5];
    logic [11:2] stop_address [5];
    logic [31:0] stop_wdata   [5];
    logic [3:0]  stop_wstrb   [5];
    logic        stop_hit     [5];
    logic [31:0] stop_rdata   [5];

    logic        back_valid [5];
    logic        back_write [5];
    logic        back_hit   [5];
    logic [31:0] back_data  [5];

    register_bridge u_bridge (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .axi_up           (axi_rst_n),
        .core_up          (core_up),
        .request_toggle   (request_toggle),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_wdata    (request_wdata),
        .request_wstrb    (request_wstrb),
        .write_ack_toggle (write_ack_toggle),
        .write_ack_hit    (write_ack_hit),
        .read_ack_toggle  (read_ack_toggle),
        .read_ack_hit     (read_ack_hit),
        .read_ack_data    (read_ack_data),
        .bus_valid        (bus_valid),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_wdata        (bus_wdata),
        .bus_wstrb        (bus_wstrb),
        .return_valid     (back_valid[0]),
        .return_write     (back_write[0]),
        .return_hit       (back_hit[0]),
        .return_data      (back_data[0])
    );

    global_bank u_global_bank (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .bus_in_valid    (bus_valid),
        .bus_in_write    (bus_write),
        .bus_in_address  (bus_address),
        .bus_in_wdata    (bus_wdata),
        .bus_in_wstrb    (bus_wstrb),
        .bus_out_valid   (stop_valid[0]),
        .bus_out_write   (stop_write[0]),
        .bus_out_address (stop_address[0]),
        .bus_out_wdata   (stop_wdata[0]),
        .bus_out_wstrb   (stop_wstrb[0]),
        .bus_out_hit     (stop_hit[0]),
        .bus_out_rdata   (stop_rdata[0]),
        .in_frame        (in_frame),
        .frame_offset    (frame_offset),
        .time_valid      (time_valid),
        .time_count      (time_count),
        .frame_lost      (frame_lost),
        .mfas_error      (mfas_error),
        .time_lost       (time_lost),
        .epoch_seen      (epoch_seen),
        .fas_error       (fas_error)
    );

    assign back_valid[4] = stop_valid[4];
    assign back_write[4] = stop_write[4];
    assign back_hit[4] = stop_hit[4];
    assign back_data[4] = stop_rdata[4];

    // client configuration and status
    logic        cfg_enable              [4];
    logic        cfg_loop_enable         [4];
    logic [22:0] cfg_delay               [4];
    logic [31:0] cfg_nominal_freq        [4];
    logic [3:0]  cfg_kp_shift            [4];
    logic [3:0]  cfg_ki_shift            [4];
    logic [7:0]  cfg_fill_window         [4];
    logic        cfg_inject              [4];
    logic        cfg_inject_target       [4];
    logic [1:0]  cfg_inject_copy         [4];
    logic [4:0]  cfg_inject_bit          [4];
    logic        sts_frame_lock          [4];
    logic        sts_loop_locked         [4];
    logic        sts_holdover            [4];
    logic        sts_fill_alarm          [4];
    logic        sts_frame_lost          [4];
    logic        sts_timestamp_missing   [4];
    logic        sts_gmp_crc_error       [4];
    logic        sts_replacement_sent    [4];
    logic        sts_integrator_disagree [4];
    logic        sts_frequency_disagree  [4];
    logic        sts_holdover_entered    [4];
    logic [13:0] sts_cm                  [4];
    logic [4:0]  sts_cnd                 [4];
    logic [8:0]  sts_fill                [4];
    logic [31:0] sts_freq                [4];
    logic [15:0] sts_phase_error         [4];
    logic [22:0] sts_transit             [4];

    for (genvar n = 0; n < 4; n++) begin : g_bank
        client_bank #(
            .CLIENT (n)
        ) u_bank (
            .clk                     (clk_core),
            .rst_n                   (core_rst_n),
            .bus_in_valid            (stop_valid[n]),
            .bus_in_write            (stop_write[n]),
            .bus_in_address          (stop_address[n]),
            .bus_in_wdata            (stop_wdata[n]),
            .bus_in_wstrb            (stop_wstrb[n]),
            .bus_in_hit              (stop_hit[n]),
            .bus_in_rdata            (stop_rdata[n]),
            .bus_out_valid           (stop_valid[n + 1]),
            .bus_out_write           (stop_write[n + 1]),
            .bus_out_address         (stop_address[n + 1]),
            .bus_out_wdata           (stop_wdata[n + 1]),
            .bus_out_wstrb           (stop_wstrb[n + 1]),
            .bus_out_hit             (stop_hit[n + 1]),
            .bus_out_rdata           (stop_rdata[n + 1]),
            .return_in_valid         (back_valid[n + 1]),
            .return_in_write         (back_write[n + 1]),
            .return_in_hit           (back_hit[n + 1]),
            .return_in_data          (back_data[n + 1]),
            .return_out_valid        (back_valid[n]),
            .return_out_write        (back_write[n]),
            .return_out_hit          (back_hit[n]),
            .return_out_data         (back_data[n]),
            .cfg_enable              (cfg_enable[n]),
            .cfg_loop_enable         (cfg_loop_enable[n]),
            .cfg_delay               (cfg_delay[n]),
            .cfg_nominal_freq        (cfg_nominal_freq[n]),
            .cfg_kp_shift            (cfg_kp_shift[n]),
            .cfg_ki_shift            (cfg_ki_shift[n]),
            .cfg_fill_window         (cfg_fill_window[n]),
            .cfg_inject              (cfg_inject[n]),
            .cfg_inject_target       (cfg_inject_target[n]),
            .cfg_inject_copy         (cfg_inject_copy[n]),
            .cfg_inject_bit          (cfg_inject_bit[n]),
            .sts_frame_lock          (sts_frame_lock[n]),
            .sts_loop_locked         (sts_loop_locked[n]),
            .sts_holdover            (sts_holdover[n]),
            .sts_fill_alarm          (sts_fill_alarm[n]),
            .sts_frame_lost          (sts_frame_lost[n]),
            .sts_timestamp_missing   (sts_timestamp_missing[n]),
            .sts_gmp_crc_error       (sts_gmp_crc_error[n]),
            .sts_replacement_sent    (sts_replacement_sent[n]),
            .sts_integrator_disagree (sts_integrator_disagree[n]),
            .sts_frequency_disagree  (sts_frequency_disagree[n]),
            .sts_holdover_entered    (sts_holdover_entered[n]),
            .sts_cm                  (sts_cm[n]),
            .sts_cnd                 (sts_cnd[n]),
            .sts_fill                (sts_fill[n]),
            .sts_freq                (sts_freq[n]),
            .sts_phase_error         (sts_phase_error[n]),
            .sts_transit             (sts_transit[n])
        );
    end

    // ========================================================================
    // Client partitions
    // ========================================================================

    client_partition u_client0 (
        .clk_core                (clk_core),
        .rst_core_n              (core_rst_n),
        .trib_data               (partition_trib_data[0]),
        .trib_count              (partition_trib_count[0]),
        .time_count              (partition_time_count[0]),
        .time_valid              (partition_time_valid[0]),
        .cfg_enable              (cfg_enable[0]),
        .cfg_loop_enable         (cfg_loop_enable[0]),
        .cfg_delay               (cfg_delay[0]),
        .cfg_nominal_freq        (cfg_nominal_freq[0]),
        .cfg_kp_shift            (cfg_kp_shift[0]),
        .cfg_ki_shift            (cfg_ki_shift[0]),
        .cfg_fill_window         (cfg_fill_window[0]),
        .cfg_inject              (cfg_inject[0]),
        .cfg_inject_target       (cfg_inject_target[0]),
        .cfg_inject_copy         (cfg_inject_copy[0]),
        .cfg_inject_bit          (cfg_inject_bit[0]),
        .sts_frame_lock          (sts_frame_lock[0]),
        .sts_loop_locked         (sts_loop_locked[0]),
        .sts_holdover            (sts_holdover[0]),
        .sts_fill_alarm          (sts_fill_alarm[0]),
        .sts_frame_lost          (sts_frame_lost[0]),
        .sts_timestamp_missing   (sts_timestamp_missing[0]),
        .sts_gmp_crc_error       (sts_gmp_crc_error[0]),
        .sts_replacement_sent    (sts_replacement_sent[0]),
        .sts_integrator_disagree (sts_integrator_disagree[0]),
        .sts_frequency_disagree  (sts_frequency_disagree[0]),
        .sts_holdover_entered    (sts_holdover_entered[0]),
        .sts_cm                  (sts_cm[0]),
        .sts_cnd                 (sts_cnd[0]),
        .sts_fill                (sts_fill[0]),
        .sts_freq                (sts_freq[0]),
        .sts_phase_error         (sts_phase_error[0]),
        .sts_transit             (sts_transit[0]),
        .client_data             (client0_data),
        .client_valid            (client0_valid),
        .client_freq             (client0_freq),
        .scan_mode               (scan_mode),
        .scan_en                 (scan_en),
        .scan_in                 (scan_in[3:0]),
        .scan_out                (scan_out[3:0])
    );

    client_partition u_client1 (
        .clk_core                (clk_core),
        .rst_core_n              (core_rst_n),
        .trib_data               (partition_trib_data[1]),
        .trib_count              (partition_trib_count[1]),
        .time_count              (partition_time_count[1]),
        .time_valid              (partition_time_valid[1]),
        .cfg_enable              (cfg_enable[1]),
        .cfg_loop_enable         (cfg_loop_enable[1]),
        .cfg_delay               (cfg_delay[1]),
        .cfg_nominal_freq        (cfg_nominal_freq[1]),
        .cfg_kp_shift            (cfg_kp_shift[1]),
        .cfg_ki_shift            (cfg_ki_shift[1]),
        .cfg_fill_window         (cfg_fill_window[1]),
        .cfg_inject              (cfg_inject[1]),
        .cfg_inject_target       (cfg_inject_target[1]),
        .cfg_inject_copy         (cfg_inject_copy[1]),
        .cfg_inject_bit          (cfg_inject_bit[1]),
        .sts_frame_lock          (sts_frame_lock[1]),
        .sts_loop_locked         (sts_loop_locked[1]),
        .sts_holdover            (sts_holdover[1]),
        .sts_fill_alarm          (sts_fill_alarm[1]),
        .sts_frame_lost          (sts_frame_lost[1]),
        .sts_timestamp_missing   (sts_timestamp_missing[1]),
        .sts_gmp_crc_error       (sts_gmp_crc_error[1]),
        .sts_replacement_sent    (sts_replacement_sent[1]),
        .sts_integrator_disagree (sts_integrator_disagree[1]),
        .sts_frequency_disagree  (sts_frequency_disagree[1]),
        .sts_holdover_entered    (sts_holdover_entered[1]),
        .sts_cm                  (sts_cm[1]),
        .sts_cnd                 (sts_cnd[1]),
        .sts_fill                (sts_fill[1]),
        .sts_freq                (sts_freq[1]),
        .sts_phase_error         (sts_phase_error[1]),
        .sts_transit             (sts_transit[1]),
        .client_data             (client1_data),
        .client_valid            (client1_valid),
        .client_freq             (client1_freq),
        .scan_mode               (scan_mode),
        .scan_en                 (scan_en),
        .scan_in                 (scan_in[7:4]),
        .scan_out                (scan_out[7:4])
    );

    client_partition u_client2 (
        .clk_core                (clk_core),
        .rst_core_n              (core_rst_n),
        .trib_data               (partition_trib_data[2]),
        .trib_count              (partition_trib_count[2]),
        .time_count              (partition_time_count[2]),
        .time_valid              (partition_time_valid[2]),
        .cfg_enable              (cfg_enable[2]),
        .cfg_loop_enable         (cfg_loop_enable[2]),
        .cfg_delay               (cfg_delay[2]),
        .cfg_nominal_freq        (cfg_nominal_freq[2]),
        .cfg_kp_shift            (cfg_kp_shift[2]),
        .cfg_ki_shift            (cfg_ki_shift[2]),
        .cfg_fill_window         (cfg_fill_window[2]),
        .cfg_inject              (cfg_inject[2]),
        .cfg_inject_target       (cfg_inject_target[2]),
        .cfg_inject_copy         (cfg_inject_copy[2]),
        .cfg_inject_bit          (cfg_inject_bit[2]),
        .sts_frame_lock          (sts_frame_lock[2]),
        .sts_loop_locked         (sts_loop_locked[2]),
        .sts_holdover            (sts_holdover[2]),
        .sts_fill_alarm          (sts_fill_alarm[2]),
        .sts_frame_lost          (sts_frame_lost[2]),
        .sts_timestamp_missing   (sts_timestamp_missing[2]),
        .sts_gmp_crc_error       (sts_gmp_crc_error[2]),
        .sts_replacement_sent    (sts_replacement_sent[2]),
        .sts_integrator_disagree (sts_integrator_disagree[2]),
        .sts_frequency_disagree  (sts_frequency_disagree[2]),
        .sts_holdover_entered    (sts_holdover_entered[2]),
        .sts_cm                  (sts_cm[2]),
        .sts_cnd                 (sts_cnd[2]),
        .sts_fill                (sts_fill[2]),
        .sts_freq                (sts_freq[2]),
        .sts_phase_error         (sts_phase_error[2]),
        .sts_transit             (sts_transit[2]),
        .client_data             (client2_data),
        .client_valid            (client2_valid),
        .client_freq             (client2_freq),
        .scan_mode               (scan_mode),
        .scan_en                 (scan_en),
        .scan_in                 (scan_in[11:8]),
        .scan_out                (scan_out[11:8])
    );

    client_partition u_client3 (
        .clk_core                (clk_core),
        .rst_core_n              (core_rst_n),
        .trib_data               (partition_trib_data[3]),
        .trib_count              (partition_trib_count[3]),
        .time_count              (partition_time_count[3]),
        .time_valid              (partition_time_valid[3]),
        .cfg_enable              (cfg_enable[3]),
        .cfg_loop_enable         (cfg_loop_enable[3]),
        .cfg_delay               (cfg_delay[3]),
        .cfg_nominal_freq        (cfg_nominal_freq[3]),
        .cfg_kp_shift            (cfg_kp_shift[3]),
        .cfg_ki_shift            (cfg_ki_shift[3]),
        .cfg_fill_window         (cfg_fill_window[3]),
        .cfg_inject              (cfg_inject[3]),
        .cfg_inject_target       (cfg_inject_target[3]),
        .cfg_inject_copy         (cfg_inject_copy[3]),
        .cfg_inject_bit          (cfg_inject_bit[3]),
        .sts_frame_lock          (sts_frame_lock[3]),
        .sts_loop_locked         (sts_loop_locked[3]),
        .sts_holdover            (sts_holdover[3]),
        .sts_fill_alarm          (sts_fill_alarm[3]),
        .sts_frame_lost          (sts_frame_lost[3]),
        .sts_timestamp_missing   (sts_timestamp_missing[3]),
        .sts_gmp_crc_error       (sts_gmp_crc_error[3]),
        .sts_replacement_sent    (sts_replacement_sent[3]),
        .sts_integrator_disagree (sts_integrator_disagree[3]),
        .sts_frequency_disagree  (sts_frequency_disagree[3]),
        .sts_holdover_entered    (sts_holdover_entered[3]),
        .sts_cm                  (sts_cm[3]),
        .sts_cnd                 (sts_cnd[3]),
        .sts_fill                (sts_fill[3]),
        .sts_freq                (sts_freq[3]),
        .sts_phase_error         (sts_phase_error[3]),
        .sts_transit             (sts_transit[3]),
        .client_data             (client3_data),
        .client_valid            (client3_valid),
        .client_freq             (client3_freq),
        .scan_mode               (scan_mode),
        .scan_en                 (scan_en),
        .scan_in                 (scan_in[15:12]),
        .scan_out                (scan_out[15:12])
    );
    // The top's own chains are stitched after placement.
    assign scan_out[19:16] = 4'd0;

endmodule
