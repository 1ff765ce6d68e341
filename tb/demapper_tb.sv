// ============================================================================
// demapper_tb.sv
// Self-checking top-level testbench of the demapper
// ============================================================================

module demapper_tb;

    timeunit 1ps;
    timeprecision 1ps;

    import demapper_tb_pkg::*;

    // ========================================================================
    // Ports
    // ========================================================================

    logic        clk_core = 1'b0;
    logic        clk_axi = 1'b0;
    logic        clk_tref = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_axi_n = 1'b0;
    logic        rst_tref_n = 1'b0;
    logic        tref_sync = 1'b0;
    logic [79:0] otu_data;
    logic [39:0] client0_data;
    logic [39:0] client1_data;
    logic [39:0] client2_data;
    logic [39:0] client3_data;
    logic        client0_valid;
    logic        client1_valid;
    logic        client2_valid;
    logic        client3_valid;
    logic [31:0] client0_freq;
    logic [31:0] client1_freq;
    logic [31:0] client2_freq;
    logic [31:0] client3_freq;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [11:0] s_axi_araddr;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [19:0] scan_in = '0;
    logic [19:0] scan_out;

    demapper dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .otu_data      (otu_data),
        .client0_data  (client0_data),
        .client0_valid (client0_valid),
        .client0_freq  (client0_freq),
        .client1_data  (client1_data),
        .client1_valid (client1_valid),
        .client1_freq  (client1_freq),
        .client2_data  (client2_data),
        .client2_valid (client2_valid),
        .client2_freq  (client2_freq),
        .client3_data  (client3_data),
        .client3_valid (client3_valid),
        .client3_freq  (client3_freq),
        .clk_axi       (clk_axi),
        .rst_axi_n     (rst_axi_n),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .clk_tref      (clk_tref),
        .rst_tref_n    (rst_tref_n),
        .tref_sync     (tref_sync),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    far_mapper u_far_mapper (
        .clk_core (clk_core),
        .otu_data (otu_data)
    );

    axi_master u_axi (
        .clk_axi   (clk_axi),
        .rst_axi_n (rst_axi_n),
        .awaddr    (s_axi_awaddr),
        .awvalid   (s_axi_awvalid),
        .awready   (s_axi_awready),
        .wdata     (s_axi_wdata),
        .wstrb     (s_axi_wstrb),
        .wvalid    (s_axi_wvalid),
        .wready    (s_axi_wready),
        .bresp     (s_axi_bresp),
        .bvalid    (s_axi_bvalid),
        .bready    (s_axi_bready),
        .araddr    (s_axi_araddr),
        .arvalid   (s_axi_arvalid),
        .arready   (s_axi_arready),
        .rdata     (s_axi_rdata),
        .rresp     (s_axi_rresp),
        .rvalid    (s_axi_rvalid),
        .rready    (s_axi_rready)
    );

    buffer_monitor u_buffer_monitor (
        .clk_core (clk_core)
    );

    client_checker u_checker0 (
        .clk_core     (clk_core),
        .client       (0),
        .client_valid (client0_valid),
        .client_data  (client0_data),
        .client_freq  (client0_freq)
    );

    client_checker u_checker1 (
        .clk_core     (clk_core),
        .client       (1),
        .client_valid (client1_valid),
        .client_data  (client1_data),
        .client_freq  (client1_freq)
    );

    client_checker u_checker2 (
        .clk_core     (clk_core),
        .client       (2),
        .client_valid (client2_valid),
        .client_data  (client2_data),
        .client_freq  (client2_freq)
    );

    client_checker u_checker3 (
        .clk_core     (clk_core),
        .client       (3),
        .client_valid (client3_valid),
        .client_data  (client3_data),
        .client_freq  (client3_freq)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    localparam longint CORE_ORIGIN_PS = 20000;
    longint tref_origin_ps = 21233;
    localparam longint TREF_PERIOD_PS = 8000;
    localparam int     FRAME_CYCLES   = 6556;

    // Loops over the clients take their bound from a variable, so that the
    // simulator keeps them as loops.
    int client_count = CLIENTS;
    int copy_count = 3;

    longint period_ps = 0;
    longint core_assert_cycle = 0;
    longint core_release_cycle = 0;
    longint axi_release_cycle = 0;
    bit     tref_running = 1'b1;
    longint tref_edges = 0;

    task automatic run_core_clock();
        longint high;
        high = period_ps / 2;
        #(CORE_ORIGIN_PS);
        forever begin
            clk_core = 1'b1;
            clk_axi = ~clk_axi;
            #(high);
            clk_core = 1'b0;
            #(period_ps - high);
        end
    endtask

    // The reference keeps its grid while stopped, so it never meets a core
    // edge in the same step. Stretch periods are multiples of 10 ps for the
    // same reason, since every core edge lies on a 10 ps grid.
    longint tref_stretch [$];
    localparam longint TREF_FAST_PS = 20;
    longint tref_fast_edges = 0;
    longint tref_release_edges = 0;

    task automatic run_tref_clock();
        #(tref_origin_ps);
        forever begin
            longint period;
            if (tref_running) begin
                clk_tref = 1'b1;
                tref_edges++;
            end
            period = TREF_PERIOD_PS;
            if (tref_stretch.size() > 0)
                period = tref_stretch.pop_front();
            else if (tref_fast_edges > 0) begin
                period = TREF_FAST_PS;
                tref_fast_edges--;
            end
            #(period / 2);
            clk_tref = 1'b0;
            #(period - period / 2);
        end
    endtask

    // reference edges in each core cycle, the step that the core sees
    longint tref_edges_before = 0;
    int     tref_step_max = 0;
    longint tref_double_steps = 0;

    always @(posedge clk_core) begin
        int step;
        step = int'(tref_edges - tref_edges_before);
        tref_edges_before = tref_edges;
        if (step > tref_step_max)
            tref_step_max = step;
        if (step == 2)
            tref_double_steps++;
    end

    function automatic longint cycle_now();
        return core_cycle_now();
    endfunction

    task automatic wait_cycles(longint cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_until_cycle(longint cycle);
        while (cycle_now() < cycle)
            @(posedge clk_core);
    endtask

    // ========================================================================
    // Test selection and watchdog
    // ========================================================================

    string  test_name;
    int     seed = 0;
    longint watchdog_cycles = 0;

    initial begin
        longint limit;
        @(test_begin);
        limit = watchdog_cycles;
        #(CORE_ORIGIN_PS + limit * period_ps);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
        finish();
    end

    function automatic void finish();
        if (latency_in_over > 0)
            fail($sformatf("%0d of %0d buffer words written more than 14 cycles after their last bit", latency_in_over, latency_in_count));
        if (latency_out_over > 0)
            fail($sformatf("%0d of %0d buffer words at the client port more than 6 cycles after their read", latency_out_over, latency_out_count));
        print_failures();
        $display("SUMMARY test=%s cycles=%0d failures=%0d latency_in_max=%0d (%0d words, %0d with the last bit held, max %0d) latency_out_max=%0d (%0d words) unmatched_writes=%0d unmatched_reads=%0d searches=%0d",
                 test_name, cycle_now(), failures, latency_in_max, latency_in_count, latency_in_held, latency_in_held_max,
                 latency_out_max, latency_out_count, unmatched_writes, unmatched_reads, source_searches);
        for (int n = 0; n < client_count; n++) begin
            int  held;
            real worst;
            held = 0;
            worst = 0.0;
            foreach (phase_log[n][i])
                if (phase_log[n][i].strict) begin
                    held++;
                    if (phase_log[n][i].error_ns > worst || -phase_log[n][i].error_ns > worst)
                        worst = phase_log[n][i].error_ns < 0.0 ? -phase_log[n][i].error_ns : phase_log[n][i].error_ns;
                end
            $display("SUMMARY client %0d: %0d data words, %0d replacement words, %0d discontinuities, %0d errors, %0d phase values, %0d held to 8 ns with the worst at %0.3f ns",
                     n, data_words[n], replacement_words[n], discontinuities[n], data_errors[n], phase_log[n].size(), held, worst);
        end
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures", failures);
        $finish(0);
    endfunction

    // ========================================================================
    // Register access
    // ========================================================================

    // One process carries out the register accesses of the tests in order.
    typedef struct {
        int        kind;
        bit [11:0] address;
        bit [31:0] data;
        bit [3:0]  strobe;
        bit [1:0]  resp;
        bit [31:0] mask;
        string     what;
    } access_t;

    access_t   access_queue [$];
    bit [31:0] access_data [int];
    int        accesses_issued = 0;
    int        accesses_done = 0;
    event      access_finished;
    event      access_requested;

    task automatic register_access(access_t access, output bit [31:0] data);
        int ticket;
        ticket = accesses_issued;
        accesses_issued++;
        access_queue.push_back(access);
        -> access_requested;
        while (accesses_done <= ticket)
            @(access_finished);
        data = access_data[ticket];
        access_data.delete(ticket);
    endtask

    initial begin
        forever begin
            access_t     access;
            axi_result_t result;
            while (access_queue.size() == 0)
                @(access_requested);
            access = access_queue.pop_front();
            if (access.kind == 0) begin
                u_axi.write(access.address, access.data, access.strobe, random_range(0, 2), result);
                if (!result.aborted && result.resp != access.resp)
                    fail($sformatf("write of 0x%08h to 0x%03h answered %0d, %0d expected", access.data, access.address, result.resp, access.resp));
            end else begin
                u_axi.read(access.address, result);
                if (!result.aborted && result.resp != access.resp)
                    fail($sformatf("read of 0x%03h answered %0d, %0d expected", access.address, result.resp, access.resp));
                if (!result.aborted && result.resp == RESP_SLVERR && result.data != 32'h0)
                    fail($sformatf("read of 0x%03h answered SLVERR with data 0x%08h", access.address, result.data));
                if (access.kind == 2 && (result.data & access.mask) != (access.data & access.mask))
                    fail($sformatf("register 0x%03h %s reads 0x%08h, 0x%08h expected (mask 0x%08h), cycle %0d, %0d after the last core reset",
                                   access.address, access.what, result.data, access.data, access.mask, result.accept_cycle,
                                   result.accept_cycle - core_release_cycle));
            end
            access_data[accesses_done] = result.data;
            accesses_done++;
            -> access_finished;
        end
    end

    task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, bit [1:0] expected = RESP_OKAY);
        access_t   access;
        bit [31:0] ignored;
        access.kind = 0;
        access.address = address;
        access.data = data;
        access.strobe = strobe;
        access.resp = expected;
        register_access(access, ignored);
    endtask

    task automatic read_register(bit [11:0] address, output bit [31:0] data, input bit [1:0] expected = RESP_OKAY);
        access_t access;
        access.kind = 1;
        access.address = address;
        access.resp = expected;
        register_access(access, data);
    endtask

    task automatic expect_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF, string what = "");
        access_t   access;
        bit [31:0] ignored;
        access.kind = 2;
        access.address = address;
        access.data = expected;
        access.mask = mask;
        access.resp = RESP_OKAY;
        access.what = what;
        register_access(access, ignored);
    endtask

    // failure messages, and progress lines with +progress
    bit progress = 0;

    always @(posedge clk_core) begin
        print_failures();
        if (progress && cycle_now() % 20000 == 0)
            note($sformatf("cycle %0d: searches %0d, words %0d %0d %0d %0d, reads matched %0d, failures %0d", cycle_now(), source_searches,
                           data_words[0], data_words[1], data_words[2], data_words[3], latency_out_count, failures));
    end

    function automatic void print_failures();
        while (failure_messages.size() > 0) begin
            string message;
            message = failure_messages.pop_front();
            if (failures_printed < 60)
                $display("%s", message);
            else if (failures_printed == 60)
                $display("BENCH FAIL further failures not printed");
            failures_printed++;
        end
    endfunction

    int failures_printed = 0;

    // A write that changes what a client port shows opens a short window in
    // which the checker accepts the old and the new behaviour.
    task automatic write_client_control(int client, bit [31:0] value);
        client_settle[client] = 64'h7FFF_FFFF_FFFF;
        write_register(client_address(client, REG_CONTROL), value);
        client_enabled[client] = value[0];
        freq_fixed[client] = value[0] && !value[1];
        if (!value[0])
            freq_fixed[client] = 1'b0;
        client_settle[client] = cycle_now() + 8;
    endtask

    task automatic write_nominal(int client, bit [31:0] value);
        client_settle[client] = 64'h7FFF_FFFF_FFFF;
        write_register(client_address(client, REG_NOMINAL_FREQ), value);
        nominal_freq[client] = value;
        client_settle[client] = cycle_now() + 8;
    endtask

    task automatic write_delay(int client, longint value);
        write_register(client_address(client, REG_DELAY), 32'(value));
        delay_ns[client] = value;
    endtask

    // ========================================================================
    // Line and client set-up
    // ========================================================================

    real client_ppm_set [CLIENTS] = '{default: 0};
    real nominal_error_ppm = 1.5;

    function automatic bit [31:0] true_frequency_word(int client, real error_ppm);
        real words_per_cycle;
        words_per_cycle = CLIENT_RATE * (1.0 + client_ppm_set[client] * 1.0e-6) / 40.0 * real'(period_ps) * 1.0e-12;
        return 32'(longint'(words_per_cycle * (1.0 + error_ppm * 1.0e-6) * 4294967296.0));
    endfunction

    function automatic void set_line(real link_us, int offset, real client0, real client1, real client2, real client3,
                                     real odu0, real odu1, real odu2, real odu3);
        u_far_mapper.link_delay_ps = link_us * 1.0e6;
        u_far_mapper.start_offset = offset;
        u_far_mapper.client_ppm[0] = client0;
        u_far_mapper.client_ppm[1] = client1;
        u_far_mapper.client_ppm[2] = client2;
        u_far_mapper.client_ppm[3] = client3;
        u_far_mapper.odu1_ppm[0] = odu0;
        u_far_mapper.odu1_ppm[1] = odu1;
        u_far_mapper.odu1_ppm[2] = odu2;
        u_far_mapper.odu1_ppm[3] = odu3;
        for (int n = 0; n < client_count; n++)
            client_ppm_set[n] = u_far_mapper.client_ppm[n];
    endfunction

    // D that leaves about 125 buffer words, half the buffer
    function automatic longint matching_delay_ns();
        return longint'(u_far_mapper.link_delay_ps / 1000.0) + 8600;
    endfunction

    task automatic configure_client(int client, longint delay, bit loop_enable = 1'b1);
        if (delay != longint'(DELAY_RESET))
            write_delay(client, delay);
        else
            delay_ns[client] = delay;
        write_nominal(client, true_frequency_word(client, nominal_error_ppm));
        write_client_control(client, {30'b0, loop_enable, 1'b1});
    endtask

    task automatic configure_all(longint delay);
        for (int n = 0; n < client_count; n++)
            configure_client(n, delay);
    endtask

    // ========================================================================
    // Resets and epochs
    // ========================================================================

    longint planned_epoch_edge = 0;

    // The pulse changes 1 ps after its launch edge, as the AXI master's
    // signals do. Verilator lets the design sample a bench's nonblocking
    // write made after @(posedge) at that same edge, which would move the
    // epoch one reference edge earlier than a real launching flop does.
    task automatic drive_epoch_pulse();
        #1;
        tref_sync = 1'b1;
        @(posedge clk_tref);
        #1;
        tref_sync = 1'b0;
    endtask

    task automatic send_epoch_pulse(output longint edge_time);
        @(posedge clk_tref);
        edge_time = $time;
        drive_epoch_pulse();
    endtask

    // the first epoch is known ahead, so stamps made before it agree with it
    task automatic first_epoch();
        while (tref_edges < planned_epoch_edge - 1)
            @(posedge clk_tref);
        @(posedge clk_tref);
        drive_epoch_pulse();
    endtask

    // Timestamps are blanked around a new epoch, since a stamp taken before
    // it and checked after it would be a step of network time.
    task automatic new_epoch();
        longint edge_time;
        stamp_blank = 1'b1;
        wait_cycles(FRAME_CYCLES + FRAME_CYCLES / 4);
        send_epoch_pulse(edge_time);
        epoch_ps = edge_time + EPOCH_EDGE * TREF_PERIOD_PS;
        stamp_valid_from_ps = edge_time;
        stamp_blank = 1'b0;
        note($sformatf("new epoch at %0d ps", edge_time));
    endtask

    function automatic void clients_enter_reset();
        for (int n = 0; n < client_count; n++) begin
            client_in_reset[n] = 1'b1;
            client_enabled[n] = 1'b0;
            freq_fixed[n] = 1'b0;
            client_settle[n] = cycle_now() + 10;
            nominal_freq[n] = NOMINAL_RESET;
            delay_ns[n] = longint'(DELAY_RESET);
            phase_strict[n] = 1'b0;
            phase_loose_ns[n] = 1.0e9;
        end
    endfunction

    function automatic void clients_leave_reset();
        for (int n = 0; n < client_count; n++) begin
            client_in_reset[n] = 1'b0;
            nco_start_cycle[n] = cycle_now() + 1;
            nco_restart[n] = 1'b1;
        end
    endfunction

    // The ready outputs must be low from a few edges after a reset is seen
    // up to the second clk_axi edge after both resets have ended. The edge
    // at which they rise again is checked below, with the reset sweeps.
    task automatic watch_ready_low();
        repeat (4) @(posedge clk_axi);
        #1;
        u_axi.expect_idle = 1'b1;
        while (!(rst_core_n && rst_axi_n))
            @(posedge clk_axi);
        @(posedge clk_axi);
        #1;
        u_axi.expect_idle = 1'b0;
    endtask

    // Each reset is low for exactly the given number of rising edges of its
    // clock and changes between edges.

    task automatic pulse_core_reset(longint cycles);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        core_assert_cycle = cycle_now();
        clients_enter_reset();
        fork
            watch_ready_low();
        join_none
        repeat (cycles) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_release_cycle = cycle_now();
        clients_leave_reset();
    endtask

    task automatic pulse_axi_reset(longint cycles);
        @(negedge clk_core);
        rst_axi_n = 1'b0;
        fork
            watch_ready_low();
        join_none
        repeat (cycles) @(posedge clk_axi);
        @(negedge clk_core);
        rst_axi_n = 1'b1;
        axi_release_cycle = cycle_now();
    endtask

    task automatic pulse_tref_reset(longint cycles);
        @(negedge clk_tref);
        rst_tref_n = 1'b0;
        repeat (cycles) @(negedge clk_tref);
        rst_tref_n = 1'b1;
        tref_release_edges = tref_edges;
    endtask

    // The domain leaves reset two edges after the release, and the count
    // steps from the third.
    function automatic longint reference_count();
        longint edges;
        edges = tref_edges - tref_release_edges;
        return edges > 2 ? edges - 2 : 0;
    endfunction

    // first access in the cycle after the readies may rise again
    task automatic access_after_reset();
        bit [31:0] value;
        while (!(rst_core_n && rst_axi_n))
            @(posedge clk_axi);
        @(posedge clk_axi);
        #1;
        read_register(REG_ID, value);
        if (value != ID_VALUE)
            fail($sformatf("first access after reset read ID 0x%08h", value));
    endtask

    task automatic power_up();
        clients_enter_reset();
        for (int n = 0; n < client_count; n++)
            client_settle[n] = 64'h7FFF_FFFF_FFFF;
        wait_cycles(20);
        rst_tref_n = 1'b1;
        wait_cycles(4);
        rst_axi_n = 1'b1;
        wait_cycles(4);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        sram_collisions_fail = 1'b1;
        clients_leave_reset();
        for (int n = 0; n < client_count; n++)
            client_settle[n] = cycle_now() + 10;
        fork
            first_epoch();
        join_none
        wait_cycles(6);
    endtask

    // ========================================================================
    // Waiting for the clients
    // ========================================================================

    task automatic wait_aligned(bit [3:0] mask, longint timeout, string what);
        longint limit;
        limit = cycle_now() + timeout;
        forever begin
            bit done;
            done = 1'b1;
            for (int n = 0; n < client_count; n++)
                if (mask[n] && !(aligned[n] && data_words[n] > 8))
                    done = 1'b0;
            if (done)
                return;
            if (cycle_now() > limit) begin
                for (int n = 0; n < client_count; n++)
                    if (mask[n] && !aligned[n])
                        fail($sformatf("client %0d: no client data %s", n, what));
                return;
            end
            wait_cycles(200);
        end
    endtask

    task automatic wait_status(bit [3:0] mask, int bit_index, bit value, longint timeout, string what);
        longint limit;
        bit [3:0] pending;
        limit = cycle_now() + timeout;
        pending = mask;
        while (pending != 0) begin
            for (int n = 0; n < client_count; n++) begin
                if (pending[n]) begin
                    bit [31:0] status;
                    read_register(client_address(n, REG_STATUS), status);
                    if (status[bit_index] == value)
                        pending[n] = 1'b0;
                    if (progress) begin
                        bit [31:0] phase;
                        read_register(client_address(n, REG_PHASE_ERROR), phase);
                        note($sformatf("client %0d: STATUS 0x%0h, PHASE_ERROR %0.3f ns, bench %0.3f ns", n, status,
                                       real'($signed(phase[15:0])) / 16.0, phase_log[n].size() > 0 ? phase_log[n][phase_log[n].size() - 1].error_ns : 0.0));
                    end
                end
            end
            if (pending != 0 && cycle_now() > limit) begin
                for (int n = 0; n < client_count; n++)
                    if (pending[n])
                        fail($sformatf("client %0d: STATUS bit %0d not %0d %s", n, bit_index, value, what));
                return;
            end
            if (pending != 0)
                wait_cycles(500);
        end
    endtask

    // client data flowing and three phase values measured
    task automatic wait_running(bit [3:0] mask, string what);
        wait_aligned(mask, 8 * FRAME_CYCLES, what);
        set_loose(mask, 100.0);
        expect_phase_after(mask, cycle_now(), 3, 5 * FRAME_CYCLES, what);
    endtask

    task automatic wait_time_valid(longint timeout);
        longint limit;
        bit [31:0] value;
        limit = cycle_now() + timeout;
        forever begin
            read_register(REG_LINE_STATUS, value);
            if (value[1])
                return;
            if (cycle_now() > limit) begin
                fail("network time never became valid");
                return;
            end
            wait_cycles(100);
        end
    endtask

    function automatic void set_strict(bit [3:0] mask, bit value);
        for (int n = 0; n < client_count; n++)
            if (mask[n]) begin
                phase_strict[n] = value;
                allow_gap[n] = 1'b0;
            end
    endfunction

    function automatic void set_loose(bit [3:0] mask, real bound_ns);
        for (int n = 0; n < client_count; n++)
            if (mask[n])
                phase_loose_ns[n] = bound_ns;
    endfunction

    function automatic void set_gap(bit [3:0] mask, bit value);
        for (int n = 0; n < client_count; n++)
            if (mask[n]) begin
                allow_gap[n] = value;
                if (value)
                    phase_strict[n] = 1'b0;
            end
    endfunction

    function automatic longint phase_count(int client, longint from_cycle);
        longint count;
        count = 0;
        foreach (phase_log[client][i])
            if (phase_log[client][i].cycle >= from_cycle)
                count++;
        return count;
    endfunction

    function automatic real phase_worst(int client, longint from_cycle, longint to_cycle);
        real worst;
        worst = 0.0;
        foreach (phase_log[client][i])
            if (phase_log[client][i].cycle >= from_cycle && phase_log[client][i].cycle <= to_cycle) begin
                real value;
                value = phase_log[client][i].error_ns;
                if (value < 0.0)
                    value = -value;
                if (value > worst)
                    worst = value;
            end
        return worst;
    endfunction

    task automatic expect_phase_after(bit [3:0] mask, longint from_cycle, int count, longint timeout, string what);
        longint limit;
        limit = cycle_now() + timeout;
        for (int n = 0; n < client_count; n++) begin
            if (!mask[n])
                continue;
            while (phase_count(n, from_cycle) < count && cycle_now() < limit)
                wait_cycles(500);
            if (phase_count(n, from_cycle) < count)
                fail($sformatf("client %0d: %0d phase values %s, %0d expected", n, phase_count(n, from_cycle), what, count));
        end
    endtask

    task automatic sticky_expect(int client, bit [31:0] set_bits, bit [31:0] mask, string what);
        bit [31:0] value;
        bit [11:0] address;
        address = client < 0 ? REG_LINE_STICKY : client_address(client, REG_STICKY);
        read_register(address, value);
        if ((value & mask) != (set_bits & mask))
            fail($sformatf("%s sticky 0x%08h, 0x%08h expected under mask 0x%08h (%s)",
                           client < 0 ? "line" : $sformatf("client %0d", client), value, set_bits, mask, what));
    endtask

    task automatic sticky_clear(int client);
        write_register(client < 0 ? REG_LINE_STICKY : client_address(client, REG_STICKY), 32'hFFFF_FFFF);
    endtask

    // ========================================================================
    // Register model for the map checks
    // ========================================================================

    function automatic bit [31:0] rw_mask(bit [11:0] address);
        if (address == REG_SCRATCH)
            return 32'hFFFF_FFFF;
        if (address >= 12'h100 && address < 12'h500) begin
            case (address[7:0])
                8'h00: return 32'h0000_0003;
                8'h04: return 32'h007F_FFFF;
                8'h08: return 32'hFFFF_FFFF;
                8'h0C: return 32'h0000_00FF;
                8'h10: return 32'h0000_00FF;
                default: return 32'h0;
            endcase
        end
        return 32'h0;
    endfunction

    // FRAME_OFFSET is left out while the line runs, since its value out of
    // frame is not defined.
    task automatic check_reset_values(string what, bit line_running = 1'b1);
        expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, what);
        expect_register(REG_LINE_STATUS, 32'h0, 32'hFFFF_FFFD, what);
        expect_register(REG_LINE_STICKY, 32'h0, 32'hFFFF_FFFF, what);
        if (!line_running)
            expect_register(REG_FRAME_OFFSET, 32'h0, 32'hFFFF_FFFF, what);
        expect_register(REG_FAS_ERRORS, 32'h0, 32'hFFFF_FFFF, what);
        expect_register(REG_NETWORK_TIME, 32'h0, 32'h8000_0000, what);
        expect_register(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, what);
        for (int n = 0; n < client_count; n++) begin
            expect_register(client_address(n, REG_CONTROL), 32'h2, 32'hFFFF_FFFF, what);
            expect_register(client_address(n, REG_DELAY), DELAY_RESET, 32'hFFFF_FFFF, what);
            expect_register(client_address(n, REG_NOMINAL_FREQ), NOMINAL_RESET, 32'hFFFF_FFFF, what);
            expect_register(client_address(n, REG_LOOP_GAIN), 32'h69, 32'hFFFF_FFFF, what);
            expect_register(client_address(n, REG_FILL_WINDOW), 32'h30, 32'hFFFF_FFFF, what);
            expect_register(client_address(n, REG_INJECT), 32'h0, 32'hFFFF_FFFF, what);
            expect_register(client_address(n, REG_STATUS), 32'h0, 32'hFFFF_FFF3, what);
            expect_register(client_address(n, REG_STICKY), 32'h0, 32'hFFFF_FFBF, what);
            expect_register(client_address(n, REG_GMP), 32'h0, 32'hFFFF_FFFF, what);
            expect_register(client_address(n, REG_FILL), 32'h0, 32'hFFFF_FFFF, what);
            expect_register(client_address(n, REG_FREQ), NOMINAL_RESET, 32'hFFFF_FFFF, what);
            expect_register(client_address(n, REG_PHASE_ERROR), 32'h0, 32'hFFFF_FFFF, what);
            expect_register(client_address(n, REG_TRANSIT), 32'h0, 32'hFFFF_FFFF, what);
        end
    endtask

    // ========================================================================
    // Network time against the bench's own
    // ========================================================================

    task automatic check_network_time(string what);
        axi_result_t result;
        longint before_ps;
        longint after_ps;
        real    low;
        real    high;
        real    value;
        before_ps = $time;
        u_axi.read(REG_NETWORK_TIME, result);
        after_ps = $time;
        if (!result.data[31]) begin
            fail($sformatf("NETWORK_TIME not valid %s", what));
            return;
        end
        low = network_ps(real'(before_ps)) / 8000.0 - 2.0;
        high = network_ps(real'(after_ps)) / 8000.0 + 2.0;
        value = real'(result.data[19:0]);
        if (high - low < 1.0e5 && (value < low || value > high))
            fail($sformatf("NETWORK_TIME %0d %s, %0.1f to %0.1f expected", result.data[19:0], what, low, high));
    endtask

    // ========================================================================
    // Workload
    // ========================================================================

    task automatic test_workload();
        longint window_start;
        longint window_end;
        longint words_counted;
        longint words_good;
        real    cycles_per_word;
        real    worst_phase;
        bit     phases_complete;
        bit     words_complete;
        longint last_bit [CLIENTS];

        set_line(41.4, random_range(0, 79), -40.0, -10.0, 15.0, 35.0, -12.0, 3.0, 18.0, -5.0);
        power_up();
        for (int n = 0; n < client_count; n++)
            configure_client(n, longint'(DELAY_RESET));
        for (int n = 0; n < client_count; n++) begin
            automatic int client = n;
            fork
                check_lock_rule(client, cycle_now() + 20 * FRAME_CYCLES);
            join_none
        end
        wait_aligned(4'hF, 8 * FRAME_CYCLES, "after start");
        note($sformatf("client data at cycle %0d", cycle_now()));
        for (int n = 0; n < client_count; n++)
            sticky_expect(n, 32'h8, 32'h8, "replacement_sent from the start");
        set_loose(4'hF, 100.0);
        wait_status(4'hF, 1, 1'b1, 14 * FRAME_CYCLES, "(loop_locked) after start");
        note($sformatf("loops locked at cycle %0d", cycle_now()));
        sticky_expect(-1, 32'h8, 32'hF, "from the start, whose first frame in frame has no MFAS to compare");
        sticky_clear(-1);
        for (int n = 0; n < client_count; n++)
            sticky_clear(n);

        // twelve frames from the locked start
        set_strict(4'hF, 1'b1);
        window_start = cycle_now();
        window_open = 1'b1;
        for (int n = 0; n < client_count; n++) begin
            automatic int client = n;
            fork
                check_loop_arithmetic(client, window_start + 12 * FRAME_CYCLES, 8);
            join_none
        end
        wait_cycles(12 * FRAME_CYCLES + 20);
        window_open = 1'b0;
        window_end = cycle_now();

        // nothing but steady state in the window
        expect_register(REG_LINE_STATUS, 32'h3, 32'hFFFF_FFFF, "at the end of the window");
        expect_register(REG_LINE_STICKY, 32'h0, 32'hFFFF_FFFF, "after the window");
        expect_register(REG_FAS_ERRORS, 32'h0, 32'hFFFF_FFFF, "after the window");
        for (int n = 0; n < client_count; n++) begin
            expect_register(client_address(n, REG_STATUS), 32'h3, 32'hFFFF_FFFF, "at the end of the window");
            expect_register(client_address(n, REG_STICKY), 32'h0, 32'hFFFF_FFFF, "after the window");
        end

        // every bit of the window's words must come out
        for (int n = 0; n < client_count; n++) begin
            last_bit[n] = -1;
            for (longint cycle = window_start; cycle <= window_end; cycle++) begin
                int slot;
                slot = int'(cycle % WORD_RING);
                if (word_ring_cycle[slot] == cycle && word_last_bit[n][slot] > last_bit[n])
                    last_bit[n] = word_last_bit[n][slot];
            end
        end
        for (int n = 0; n < client_count; n++) begin
            longint limit;
            limit = cycle_now() + 3000;
            while (next_bit[n] <= last_bit[n] && cycle_now() < limit)
                wait_cycles(50);
        end

        // words offered whose client bits all reached the ports in order
        words_counted = 0;
        words_good = 0;
        for (longint cycle = window_start; cycle < window_end; cycle++) begin
            int slot;
            bit good;
            slot = int'(cycle % WORD_RING);
            good = 1'b1;
            if (word_ring_cycle[slot] == cycle) begin
                for (int n = 0; n < client_count; n++) begin
                    bit contained;
                    if (word_first_bit[n][slot] < 0)
                        continue;
                    contained = 1'b0;
                    foreach (run_first[n][r])
                        if (word_first_bit[n][slot] >= run_first[n][r] && word_last_bit[n][slot] <= run_last[n][r])
                            contained = 1'b1;
                    if (!contained)
                        good = 1'b0;
                end
            end
            words_counted++;
            if (good)
                words_good++;
        end
        if (words_good != words_counted)
            fail($sformatf("%0d of %0d words in the window did not reach the client ports in order", words_counted - words_good, words_counted));

        // a figure is printed only when it was measured
        cycles_per_word = 0.0;
        worst_phase = 0.0;
        phases_complete = 1'b1;
        words_complete = 1'b1;
        for (int n = 0; n < client_count; n++) begin
            real    worst;
            longint count;
            if (window_words[n] < 2) begin
                fail($sformatf("client %0d: no words in the window", n));
                words_complete = 1'b0;
                continue;
            end
            cycles_per_word += real'(window_last[n] - window_first[n]) / real'(window_words[n] - 1) / real'(CLIENTS);
            count = phase_count(n, window_start) - phase_count(n, window_end + 1);
            if (count < 12) begin
                fail($sformatf("client %0d: only %0d phase values in the window", n, count));
                phases_complete = 1'b0;
            end
            worst = phase_worst(n, window_start, window_end);
            if (worst > worst_phase)
                worst_phase = worst;
        end
        if (latency_in_count == 0 || latency_out_count == 0)
            fail("no buffer word was matched, so latency is not measured");

        $display("FIGURE input_words_per_cycle %0.6f", real'(words_good) / real'(window_end - window_start));
        if (words_complete)
            $display("FIGURE client_cycles_per_word %0.6f", cycles_per_word);
        if (latency_in_count > 0)
            $display("FIGURE latency_in_cycles %0d", latency_in_max);
        if (latency_out_count > 0)
            $display("FIGURE latency_out_cycles %0d", latency_out_max);
        if (phases_complete)
            $display("FIGURE phase_error_ns %0.3f", worst_phase);
        report_registers();
    endtask

    function automatic bit [31:0] port_freq(int client);
        case (client)
            0:       return client0_freq;
            1:       return client1_freq;
            2:       return client2_freq;
            default: return client3_freq;
        endcase
    endfunction

    // Each loop update shows as a new word on client<n>_freq, and its e is
    // then in PHASE_ERROR until the next timestamp. The integrator found from
    // F = NOMINAL_FREQ + I + (e << kp_shift) must have grown by e << ki_shift.
    // The gains are the reset LOOP_GAIN.
    localparam int KP_RESET = 9;
    localparam int KI_RESET = 6;

    bit loop_check_stop = 1'b0;

    // With from_clear set, the check starts on a client just enabled again,
    // whose integrator must be 0 and whose word must still be NOMINAL_FREQ.
    // An update with e = 0 leaves F unchanged and is missed, which is
    // harmless here because it leaves the integrator at 0 as well.
    task automatic check_loop_arithmetic(int client, longint end_cycle, int least_updates, bit from_clear = 1'b0);
        bit [31:0] last_freq;
        longint    last_integrator;
        bit        have_last;
        int        updates;
        have_last = from_clear;
        last_integrator = 0;
        updates = 0;
        @(negedge clk_core);
        last_freq = port_freq(client);
        if (from_clear && last_freq != nominal_freq[client])
            fail($sformatf("client %0d: F 0x%08h after enable was set again, NOMINAL_FREQ 0x%08h expected",
                           client, last_freq, nominal_freq[client]));
        while (cycle_now() < end_cycle && !loop_check_stop) begin
            @(negedge clk_core);
            if (port_freq(client) != last_freq) begin
                bit [31:0] phase;
                longint    error;
                longint    integrator;
                last_freq = port_freq(client);
                read_register(client_address(client, REG_PHASE_ERROR), phase);
                error = longint'($signed(phase[15:0]));
                integrator = longint'($signed(last_freq - nominal_freq[client])) - (error <<< KP_RESET);
                if (have_last && integrator - last_integrator != (error <<< KI_RESET))
                    fail($sformatf("client %0d: F 0x%08h after e %0d gives an integrator step of %0d, %0d expected",
                                   client, last_freq, error, integrator - last_integrator, error <<< KI_RESET));
                last_integrator = integrator;
                have_last = 1'b1;
                updates++;
            end
        end
        note($sformatf("client %0d: %0d loop updates checked", client, updates));
        if (updates < least_updates)
            fail($sformatf("client %0d: only %0d loop updates checked", client, updates));
    endtask

    task automatic report_registers();
        for (int n = 0; n < client_count; n++) begin
            bit [31:0] gmp;
            bit [31:0] fill;
            bit [31:0] phase;
            bit [31:0] transit;
            bit        found;
            read_register(client_address(n, REG_GMP), gmp);
            read_register(client_address(n, REG_FILL), fill);
            read_register(client_address(n, REG_PHASE_ERROR), phase);
            read_register(client_address(n, REG_TRANSIT), transit);
            found = 1'b0;
            foreach (u_far_mapper.cm_sent[n][i])
                if (u_far_mapper.cm_sent[n][i] == int'(gmp[13:0]))
                    found = 1'b1;
            if (!found)
                fail($sformatf("client %0d: GMP reads Cm %0d, not one the far mapper sent", n, gmp[13:0]));
            note($sformatf("client %0d: Cm %0d, CnD %0d, fill %0d, phase register %0.3f ns, transit %0d ns",
                           n, gmp[13:0], gmp[20:16], fill[8:0], real'($signed(phase[15:0])) / 16.0, transit[22:0]));
        end
    endtask

    // ========================================================================
    // Register map
    // ========================================================================

    task automatic test_axi();
        bit [31:0] model [bit [11:0]];
        bit [11:0] rw_list [$];
        bit [11:0] ro_list [$];
        bit [11:0] unmapped [$];
        bit [31:0] value;

        set_line(1.4, random_range(0, 79), 20.0, -20.0, 5.0, -5.0, 0.0, 10.0, -10.0, 2.0);
        planned_epoch_edge = 4000;
        epoch_ps = tref_origin_ps + (planned_epoch_edge - 1) * TREF_PERIOD_PS + EPOCH_EDGE * TREF_PERIOD_PS;
        u_far_mapper.otu_fas_errors = 1000000;
        power_up();

        // reset values before the line is in frame
        check_reset_values("after power-up", 1'b0);
        for (int low = 1; low < 4; low++)
            expect_register(12'(low), ID_VALUE, 32'hFFFF_FFFF, "with address bits 1:0 set");

        // read-write registers with byte strobes
        rw_list.push_back(REG_SCRATCH);
        for (int n = 0; n < client_count; n++) begin
            rw_list.push_back(client_address(n, REG_CONTROL));
            rw_list.push_back(client_address(n, REG_DELAY));
            rw_list.push_back(client_address(n, REG_NOMINAL_FREQ));
            rw_list.push_back(client_address(n, REG_LOOP_GAIN));
            rw_list.push_back(client_address(n, REG_FILL_WINDOW));
        end
        model[REG_SCRATCH] = 32'h0;
        for (int n = 0; n < client_count; n++) begin
            model[client_address(n, REG_CONTROL)] = 32'h2;
            model[client_address(n, REG_DELAY)] = DELAY_RESET;
            model[client_address(n, REG_NOMINAL_FREQ)] = NOMINAL_RESET;
            model[client_address(n, REG_LOOP_GAIN)] = 32'h69;
            model[client_address(n, REG_FILL_WINDOW)] = 32'h30;
        end
        for (int pass = 0; pass < 3; pass++) begin
            foreach (rw_list[i]) begin
                bit [11:0] address;
                bit [31:0] data;
                bit [3:0]  strobe;
                bit [31:0] byte_mask;
                address = rw_list[i];
                data = random32();
                strobe = pass == 0 ? 4'hF : 4'(random32());
                // enable stays off here, so no client starts
                if (address[7:0] == REG_CONTROL[7:0] && address >= 12'h100)
                    data[0] = 1'b0;
                byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
                if (address[7:0] == REG_NOMINAL_FREQ[7:0] && address >= 12'h100) begin
                    int client;
                    client = int'(address[11:8]) - 1;
                    client_settle[client] = 64'h7FFF_FFFF_FFFF;
                    write_register(address, data, strobe);
                    model[address] = (model[address] & ~byte_mask) | (data & byte_mask);
                    nominal_freq[client] = model[address];
                    client_settle[client] = cycle_now() + 8;
                end else begin
                    write_register(address, data, strobe);
                    model[address] = (model[address] & ~(byte_mask & rw_mask(address))) | (data & byte_mask & rw_mask(address));
                end
                expect_register(address, model[address], 32'hFFFF_FFFF, "after a strobed write");
            end
        end
        for (int n = 0; n < client_count; n++)
            expect_register(client_address(n, REG_FREQ), model[client_address(n, REG_NOMINAL_FREQ)], 32'hFFFF_FFFF, "following NOMINAL_FREQ");

        // read-only registers ignore writes
        ro_list.push_back(REG_ID);
        ro_list.push_back(REG_FRAME_OFFSET);
        for (int n = 0; n < client_count; n++) begin
            ro_list.push_back(client_address(n, REG_STATUS));
            ro_list.push_back(client_address(n, REG_GMP));
            ro_list.push_back(client_address(n, REG_FILL));
            ro_list.push_back(client_address(n, REG_FREQ));
            ro_list.push_back(client_address(n, REG_PHASE_ERROR));
            ro_list.push_back(client_address(n, REG_TRANSIT));
        end
        foreach (ro_list[i]) begin
            bit [31:0] original;
            read_register(ro_list[i], original);
            write_register(ro_list[i], ~original);
            expect_register(ro_list[i], original, 32'hFFFF_FFFF, "after a write to a read-only register");
        end
        for (int n = 0; n < client_count; n++)
            expect_register(client_address(n, REG_INJECT), 32'h0, 32'hFFFF_FFFF, "write-only INJECT");

        // unmapped addresses
        unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h134, 12'h1FC, 12'h238, 12'h3F0, 12'h434, 12'h4FC, 12'h500, 12'h804, 12'hFFC};
        foreach (unmapped[i]) begin
            write_register(unmapped[i], random32(), 4'hF, RESP_SLVERR);
            read_register(unmapped[i], value, RESP_SLVERR);
        end
        foreach (rw_list[i])
            expect_register(rw_list[i], model[rw_list[i]], 32'hFFFF_FFFF, "after unmapped accesses");

        // line traffic for events
        u_far_mapper.otu_fas_errors = 0;
        for (int n = 0; n < client_count; n++)
            write_nominal(n, NOMINAL_RESET);
        while (tref_edges <= planned_epoch_edge + 2)
            @(posedge clk_tref);
        wait_time_valid(2000);
        check_network_time("after the first epoch");
        wait_line_in_frame(4 * OTU2_WORDS);
        expect_register(REG_FRAME_OFFSET, 32'(u_far_mapper.start_offset), 32'h7F, "with the line in frame");
        sticky_expect(-1, 32'h8, 32'h8, "epoch_seen after the first epoch");
        write_register(REG_LINE_STICKY, 32'h0);
        sticky_expect(-1, 32'h8, 32'h8, "after writing 0");
        write_register(REG_LINE_STICKY, 32'h8);
        sticky_expect(-1, 32'h0, 32'h8, "after clearing epoch_seen");

        // a client that sends replacement words raises replacement_sent
        write_client_control(0, 32'h1);
        wait_cycles(200);
        sticky_expect(0, 32'h8, 32'h8, "replacement_sent of an enabled client");
        write_register(client_address(0, REG_STICKY), 32'h8);
        sticky_expect(0, 32'h8, 32'h8, "replacement_sent set again by the next replacement");
        write_client_control(0, 32'h0);
        wait_cycles(20);
        write_register(client_address(0, REG_STICKY), 32'hFFFF_FFFF);
        sticky_expect(0, 32'h0, 32'h8, "replacement_sent after the client stopped");

        // counter of errored frames
        write_register(REG_FAS_ERRORS, 32'h0);
        expect_register(REG_FAS_ERRORS, 32'h0, 32'hFFFF, "after clearing");
        for (int i = 0; i < 3; i++) begin
            u_far_mapper.otu_fas_errors = 1;
            wait_cycles(2 * OTU2_WORDS);
        end
        expect_register(REG_FAS_ERRORS, 32'h3, 32'hFFFF, "after three errored frames");
        write_register(REG_FAS_ERRORS, 32'hFFFF_0000, 4'h8);
        expect_register(REG_FAS_ERRORS, 32'h0, 32'hFFFF, "after any write");
        expect_register(REG_LINE_STATUS, 32'h1, 32'h1, "in frame after single errored frames");

        clear_meets_event(1'b0);
        clear_meets_event(1'b1);
        read_write_together();
        every_frame_offset();
    endtask

    // Each offset is taken from a core reset that ends just ahead of the
    // first frame at that offset, which the next frame confirms. At one
    // offset the confirming FAS is errored, so the search starts again and
    // the two frames after it give the lock.
    localparam int UNCONFIRMED_OFFSET = 40;

    task automatic every_frame_offset();
        int missed;
        missed = 0;
        for (int offset = 0; offset < 80; offset++) begin
            longint fas_cycle;
            bit [31:0] value;
            u_far_mapper.insert_bits = (offset - line_offset + 80) % 80;
            fas_cycle = next_frame_cycle();
            wait_until_cycle(fas_cycle - 40);
            pulse_core_reset(16);
            if (offset == UNCONFIRMED_OFFSET) begin
                wait_until_cycle(fas_cycle + 20);
                u_far_mapper.otu_fas_errors = 1;
                wait_until_cycle(fas_cycle + OTU2_WORDS + 20);
                expect_register(REG_LINE_STATUS, 32'h0, 32'h1, "after an errored confirming FAS");
                fas_cycle += 2 * OTU2_WORDS;
            end
            wait_until_cycle(fas_cycle + OTU2_WORDS + 20);
            for (int poll = 0; poll < 8; poll++) begin
                read_register(REG_LINE_STATUS, value);
                if (value[0])
                    break;
            end
            read_register(REG_FRAME_OFFSET, value);
            if (value[6:0] != 7'(offset)) begin
                missed++;
                fail($sformatf("frame at offset %0d: FRAME_OFFSET reads %0d after a core reset", offset, value[6:0]));
            end
            if (offset == UNCONFIRMED_OFFSET) begin
                expect_register(REG_FAS_ERRORS, 32'h0, 32'hFFFF, "with an errored FAS only before the lock");
                expect_register(REG_LINE_STICKY, 32'h0, 32'h1, "frame_lost with an errored FAS only before the lock");
            end
        end
        note($sformatf("%0d of 80 frame offsets found after a core reset", 80 - missed));
    endtask

    task automatic wait_line_in_frame(longint timeout);
        longint limit;
        bit [31:0] value;
        limit = cycle_now() + timeout;
        forever begin
            read_register(REG_LINE_STATUS, value);
            if (value[0])
                return;
            if (cycle_now() > limit) begin
                fail("line never in frame");
                return;
            end
            wait_cycles(200);
        end
    endtask

    // The clearing write is swept across one event. The result must step once
    // from kept to cleared as the write moves later. The exact cycle where the
    // two meet is not visible at the ports, only that no step is missing.
    task automatic clear_meets_event(bit use_counter);
        int      offsets [$];
        int      results [$];
        int      probe;
        int      low;
        int      high;
        int      kept_last;
        int      cleared_first;
        string   what;
        what = use_counter ? "FAS_ERRORS count" : "mfas_error sticky";
        low = -60;
        high = 90;
        for (int trial = 0; trial < 14; trial++) begin
            longint event_cycle;
            axi_result_t result;
            bit [31:0] value;
            int outcome;
            if (trial < 6)
                probe = low + trial * (high - low) / 5;
            else
                probe = (kept_last + cleared_first) / 2;
            if (trial >= 6 && cleared_first - kept_last <= 2)
                break;

            // clean start
            write_register(use_counter ? REG_FAS_ERRORS : REG_LINE_STICKY, use_counter ? 32'h0 : 32'h2);
            read_register(use_counter ? REG_FAS_ERRORS : REG_LINE_STICKY, value);
            if (use_counter ? value[15:0] != 0 : value[1])
                fail($sformatf("%s not clear before a trial", what));

            // fault in the next frame, clearing write around it
            if (use_counter)
                u_far_mapper.otu_fas_errors = 1;
            else
                u_far_mapper.mfas_errors = 1;
            event_cycle = next_frame_cycle();
            wait_until_cycle(event_cycle + probe - 4);
            u_axi.write(use_counter ? REG_FAS_ERRORS : REG_LINE_STICKY, use_counter ? 32'h0 : 32'h2, 4'hF, 0, result);
            wait_until_cycle(event_cycle + 300);
            read_register(use_counter ? REG_FAS_ERRORS : REG_LINE_STICKY, value);
            // the frame after a bad MFAS is compared with it, so it may count too
            wait_until_cycle(event_cycle + OTU2_WORDS + 300);
            outcome = use_counter ? int'(value[15:0]) : int'(value[1]);
            offsets.push_back(int'(result.accept_cycle - event_cycle));
            results.push_back(outcome);
            if (outcome > 1)
                fail($sformatf("%s reads %0d after one event", what, outcome));
            if (trial == 0) begin
                kept_last = -1000;
                cleared_first = 1000;
            end
            foreach (offsets[i]) begin
                if (results[i] == 1 && offsets[i] > kept_last)
                    kept_last = offsets[i];
                if (results[i] == 0 && offsets[i] < cleared_first)
                    cleared_first = offsets[i];
            end
        end
        if (kept_last >= cleared_first)
            fail($sformatf("%s: clearing write at %0d cycles from the event kept it, but at %0d cleared it", what, kept_last, cleared_first));
        if (kept_last == -1000 || cleared_first == 1000)
            fail($sformatf("%s: the sweep did not cross the event", what));
        note($sformatf("%s: kept up to write offset %0d, cleared from %0d", what, kept_last, cleared_first));
    endtask

    // cycle in which the next frame's MFAS is on otu_data
    function automatic longint next_frame_cycle();
        longint remaining;
        remaining = u_far_mapper.otu_byte == 0 ? 0 : longint'(OTU2_BYTES - u_far_mapper.otu_byte);
        return stream_origin_cycle + (u_far_mapper.stream_bits + 8 * remaining + 48) / 80;
    endfunction

    // a read and a write waiting in one cycle: the write goes first
    task automatic read_write_together();
        for (int trial = 0; trial < 6; trial++) begin
            bit [31:0] first_value;
            bit [31:0] second_value;
            axi_result_t write_result;
            axi_result_t read_result;
            first_value = random32();
            second_value = random32();
            write_register(REG_SCRATCH, first_value);
            fork
                u_axi.write(REG_SCRATCH, second_value, 4'hF, trial % 2 == 0 ? 0 : 2, write_result);
                u_axi.read(REG_SCRATCH, read_result);
            join
            if (trial % 2 == 0 && read_result.data != second_value)
                fail($sformatf("read waiting with a write returned 0x%08h, 0x%08h written", read_result.data, second_value));
            if (trial % 2 == 1 && read_result.data != second_value && read_result.data != first_value)
                fail($sformatf("read beside a write returned 0x%08h", read_result.data));
            expect_register(REG_SCRATCH, second_value, 32'hFFFF_FFFF, "read after the write's response");
        end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic test_resets();
        bit [31:0] value;
        bit [31:0] scratch;

        set_line(1.4, random_range(0, 79), -25.0, 5.0, 30.0, -15.0, 4.0, -8.0, 12.0, 0.0);
        ready_watch = 1'b1;
        power_up();
        configure_all(matching_delay_ns());
        wait_aligned(4'hF, 8 * FRAME_CYCLES, "after start");
        set_loose(4'hF, 100.0);

        // AXI reset alone, during a write
        scratch = random32();
        write_register(REG_SCRATCH, scratch);
        begin
            axi_result_t result;
            bit [31:0] newer;
            newer = ~scratch;
            fork
                u_axi.write(REG_SCRATCH, newer, 4'hF, 0, result);
                begin
                    wait_cycles(random_range(2, 14));
                    pulse_axi_reset(8);
                end
            join
            access_after_reset();
            read_register(REG_SCRATCH, value);
            if (value != scratch && value != newer)
                fail($sformatf("SCRATCH 0x%08h after an AXI reset in a write of 0x%08h over 0x%08h", value, newer, scratch));
            if (!result.aborted && value != newer)
                fail("a write answered before the AXI reset was lost");
        end
        for (int n = 0; n < client_count; n++) begin
            expect_register(client_address(n, REG_CONTROL), 32'h3, 32'hFFFF_FFFF, "kept through an AXI reset");
            expect_register(client_address(n, REG_DELAY), 32'(delay_ns[n]), 32'hFFFF_FFFF, "kept through an AXI reset");
            expect_register(client_address(n, REG_NOMINAL_FREQ), nominal_freq[n], 32'hFFFF_FFFF, "kept through an AXI reset");
        end

        // reference reset alone
        sticky_clear(-1);
        for (int n = 0; n < client_count; n++)
            sticky_clear(n);
        pulse_tref_reset(8);
        read_register(REG_SCRATCH, value);
        wait_cycles(40);
        expect_register(REG_LINE_STATUS, 32'h0, 32'h2, "time_valid after a reference reset");
        sticky_expect(-1, 32'h4, 32'h4, "time_lost after a reference reset");
        wait_cycles(FRAME_CYCLES);
        for (int n = 0; n < client_count; n++) begin
            expect_register(client_address(n, REG_STATUS), 32'h4, 32'h4, "holdover while time is invalid");
            sticky_expect(n, 32'h40, 32'h40, "holdover_entered");
        end
        expect_register(REG_SCRATCH, value, 32'hFFFF_FFFF, "kept through a reference reset");

        // core reset alone, during a read
        begin
            axi_result_t result;
            fork
                u_axi.read(REG_SCRATCH, result);
                begin
                    wait_cycles(random_range(3, 10));
                    pulse_core_reset(16);
                end
            join
            if (!result.aborted && result.resp == RESP_SLVERR && result.data != 0)
                fail("SLVERR read with data after a core reset");
        end
        access_after_reset();
        check_reset_values("after a core reset");
        wait_cycles(FRAME_CYCLES / 2);
        expect_register(REG_LINE_STATUS, 32'h0, 32'h2, "time_valid before the next epoch");

        reset_sweeps();
        short_core_resets();

        // all three at their minimum lengths together, then a restart
        fork
            pulse_core_reset(16);
            pulse_axi_reset(8);
            pulse_tref_reset(8);
        join
        access_after_reset();
        check_reset_values("after all resets together");
        new_epoch();
        wait_time_valid(2000);
        check_network_time("after the epoch that follows the resets");
        configure_all(matching_delay_ns());
        wait_aligned(4'hF, 8 * FRAME_CYCLES, "after the resets");
        expect_phase_after(4'hF, cycle_now(), 2, 4 * FRAME_CYCLES, "after the restart");
    endtask

    // After the resets the readies are driven high at the later of the
    // fourth clk_axi edge that samples rst_axi_n high and the first clk_axi
    // edge five or more core cycles after the first clk_core edge that
    // samples rst_core_n high, and are low before it. The read channel is
    // checked at that edge when it holds no read.
    bit     ready_watch = 1'b0;
    bit     ready_pending = 1'b1;
    bit     core_sampled_low = 1'b1;
    longint core_high_edge = 0;
    int     axi_high_edges = 0;
    longint axi_first_edge = 0;
    longint axi_fourth_edge = 0;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            core_sampled_low = 1'b1;
            ready_pending = 1'b1;
        end else if (core_sampled_low) begin
            core_sampled_low = 1'b0;
            core_high_edge = cycle_now();
        end
    end

    always @(posedge clk_axi) begin
        longint edge_cycle;
        bit     ready_due;
        edge_cycle = cycle_now();
        if (!rst_axi_n) begin
            axi_high_edges = 0;
            ready_pending = 1'b1;
        end else if (axi_high_edges < 4) begin
            axi_high_edges++;
            if (axi_high_edges == 1)
                axi_first_edge = edge_cycle;
            if (axi_high_edges == 4)
                axi_fourth_edge = edge_cycle;
        end

        // after the master's own step at 1 ps
        #2;
        if (ready_watch && ready_pending && rst_core_n && !core_sampled_low && axi_high_edges > 0
            && edge_cycle > core_high_edge && edge_cycle >= axi_first_edge) begin
            ready_due = axi_high_edges == 4 && edge_cycle >= axi_fourth_edge && edge_cycle >= core_high_edge + 5;
            if (!ready_due && (s_axi_awready || s_axi_wready || s_axi_arready))
                fail($sformatf("AXI readies driven high at cycle %0d after resets released at core cycle %0d and clk_axi edge %0d",
                               edge_cycle, core_high_edge, axi_first_edge));
            if (ready_due) begin
                if (!u_axi.read_outstanding && !s_axi_arready)
                    fail($sformatf("AXI arready still low at cycle %0d after resets released at core cycle %0d and clk_axi edge %0d",
                                   edge_cycle, core_high_edge, axi_first_edge));
                ready_pending = 1'b0;
            end
        end
    end

    // Each reset at its minimum length, started in each core cycle of a
    // register access, from random register contents.
    task automatic reset_sweeps();
        for (int kind = 0; kind < 4; kind++) begin
            for (int offset = 0; offset < 30; offset += (kind == 3 ? 3 : 1)) begin
                bit [31:0] old_value;
                bit [31:0] new_value;
                bit [31:0] value;
                bit        is_write;
                axi_result_t result;
                longint    response_cycle;

                // random start state
                old_value = random32();
                write_register(REG_SCRATCH, old_value);
                write_register(client_address(offset % CLIENTS, REG_LOOP_GAIN), random32());
                write_register(client_address(offset % CLIENTS, REG_FILL_WINDOW), random32());
                new_value = ~old_value;
                is_write = offset % 2 == 0;
                fork
                    begin
                        if (is_write)
                            u_axi.write(REG_SCRATCH, new_value, 4'hF, random_range(0, 2), result);
                        else
                            u_axi.read(REG_SCRATCH, result);
                    end
                    begin
                        wait_cycles(offset);
                        case (kind)
                            0: pulse_core_reset(16);
                            1: pulse_axi_reset(8);
                            2: fork
                                   pulse_core_reset(16);
                                   pulse_axi_reset(8);
                                   pulse_tref_reset(8);
                               join
                            default: pulse_tref_reset(8);
                        endcase
                    end
                join
                response_cycle = result.response_cycle;
                access_after_reset();

                if ((kind == 0 || kind == 2) && !result.aborted && result.accept_cycle > core_release_cycle) begin
                    // accepted after the reset, so carried out in full
                    if (result.resp != RESP_OKAY)
                        fail($sformatf("access accepted in cycle %0d, after a core reset from %0d to %0d, answered %0d in cycle %0d",
                                       result.accept_cycle, core_assert_cycle, core_release_cycle, result.resp, result.response_cycle));
                    expect_register(REG_SCRATCH, is_write ? new_value : 32'h0, 32'hFFFF_FFFF, "access accepted after a core reset");
                end else if (kind == 0 || kind == 2) begin
                    // the core side is back at its reset values
                    expect_register(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, $sformatf("after a core reset at offset %0d", offset));
                    expect_register(client_address(offset % CLIENTS, REG_LOOP_GAIN), 32'h69, 32'hFFFF_FFFF, "after a core reset");
                    expect_register(client_address(offset % CLIENTS, REG_FILL_WINDOW), 32'h30, 32'hFFFF_FFFF, "after a core reset");
                    if (kind == 0 && !result.aborted && response_cycle > core_assert_cycle + 8 && result.resp != RESP_SLVERR)
                        fail($sformatf("access answered OKAY %0d cycles after a core reset began", response_cycle - core_assert_cycle));
                    if (!result.aborted && result.resp == RESP_SLVERR && result.data != 0)
                        fail("SLVERR with read data after a core reset");
                    if (offset == 0 || offset == 17)
                        check_reset_values($sformatf("after a core reset at offset %0d", offset));
                end else if (kind == 1) begin
                    read_register(REG_SCRATCH, value);
                    if (is_write && !result.aborted && result.accept_cycle > axi_release_cycle && value != new_value)
                        fail("write accepted after an AXI reset was lost");
                    if (is_write && value != old_value && value != new_value)
                        fail($sformatf("SCRATCH 0x%08h after an AXI reset in a write of 0x%08h over 0x%08h", value, new_value, old_value));
                    if (is_write && !result.aborted && value != new_value)
                        fail("a write answered before the AXI reset was lost");
                    if (!is_write && value != old_value)
                        fail("SCRATCH changed by an AXI reset during a read");
                end else begin
                    read_register(REG_SCRATCH, value);
                    if (is_write && (result.aborted || result.resp != RESP_OKAY || value != new_value))
                        fail("a write failed across a reference reset");
                    if (!is_write && (result.aborted || result.resp != RESP_OKAY || result.data != old_value))
                        fail("a read failed across a reference reset");
                end
            end
        end
    endtask

    // rst_core_n low for 3 ns across one clk_core edge, which is a clk_axi
    // edge or lies between two. core_assert_cycle is that edge.
    task automatic short_core_pulse(bit axi_edge);
        @(posedge clk_core);
        #1;
        while (clk_axi == axi_edge) begin
            @(posedge clk_core);
            #1;
        end
        #(period_ps - 1501);
        rst_core_n = 1'b0;
        clients_enter_reset();
        #3000;
        rst_core_n = 1'b1;
        core_assert_cycle = cycle_now();
        core_release_cycle = cycle_now();
        clients_leave_reset();
    endtask

    // Core reset pulses shorter than the minimum. Each acts in full on both
    // sides of the register path, and no access is carried out twice or
    // after an SLVERR answer.
    task automatic short_core_resets();
        for (int axi_edge = 0; axi_edge < 2; axi_edge++) begin
            int client;
            bit dropped;

            // three accesses after a full core reset, a write last
            client = random_range(0, CLIENTS - 1);
            pulse_core_reset(16);
            access_after_reset();
            write_register(REG_SCRATCH, random32() | 32'h1);
            write_register(client_address(client, REG_DELAY), 32'h12D38);
            wait_cycles(random_range(2, 6));
            short_core_pulse(axi_edge);

            // the slave sees the reset
            dropped = 1'b0;
            repeat (6) begin
                @(posedge clk_axi);
                #1;
                if (!s_axi_awready && !s_axi_wready && !s_axi_arready)
                    dropped = 1'b1;
            end
            if (!dropped)
                fail($sformatf("AXI readies stayed high through a short core reset on a %s edge", axi_edge ? "clk_axi" : "clk_core"));

            wait_cycles(40);
            expect_register(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "after a short core reset");
            expect_register(client_address(client, REG_DELAY), DELAY_RESET, 32'hFFFF_FFFF, "written before a short core reset");
            if (axi_edge == 0)
                check_reset_values("after a short core reset");
        end

        // a LOOP_GAIN write in flight, the pulse in each core cycle of it
        for (int offset = 0; offset < 28; offset++) begin
            for (int axi_edge = 0; axi_edge < 2; axi_edge++) begin
                int          client;
                bit [31:0]   gain;
                bit [31:0]   value;
                axi_result_t result;

                client = offset % CLIENTS;
                gain = 32'(random_range(0, 255)) ^ 32'h80;
                if (gain == 32'h69)
                    gain = 32'h96;
                fork
                    u_axi.write(client_address(client, REG_LOOP_GAIN), gain, 4'hF, random_range(0, 2), result);
                    begin
                        wait_cycles(offset);
                        short_core_pulse(axi_edge);
                    end
                join
                wait_cycles(20);
                read_register(client_address(client, REG_LOOP_GAIN), value);

                if (value != 32'h69 && value != gain)
                    fail($sformatf("LOOP_GAIN 0x%08h after a write of 0x%08h and a short core reset", value, gain));
                if (result.resp == RESP_SLVERR && value != 32'h69)
                    fail($sformatf("LOOP_GAIN write answered SLVERR in cycle %0d took effect after a short core reset in cycle %0d",
                                   result.response_cycle, core_assert_cycle));
                if (result.resp == RESP_OKAY && result.response_cycle <= core_assert_cycle && value != 32'h69)
                    fail($sformatf("LOOP_GAIN write answered in cycle %0d was carried out again after a short core reset in cycle %0d",
                                   result.response_cycle, core_assert_cycle));
            end
        end
    endtask

    // ========================================================================
    // Frame alignment
    // ========================================================================

    // client bits that a checker saw leave a second time
    function automatic longint repeated_bits(int client);
        case (client)
            0:       return u_checker0.repeated_bits;
            1:       return u_checker1.repeated_bits;
            2:       return u_checker2.repeated_bits;
            default: return u_checker3.repeated_bits;
        endcase
    endfunction

    task automatic test_align();
        int offsets [$];
        longint held_before;
        longint repeated_before [CLIENTS];

        offsets = '{1, 79, random_range(2, 78), 0, random_range(2, 78)};
        set_line(1.4, random_range(2, 78), 10.0, -30.0, 25.0, -5.0, 6.0, -3.0, 9.0, 14.0);
        power_up();
        configure_all(matching_delay_ns());
        wait_aligned(4'hF, 8 * FRAME_CYCLES, "after start");
        set_loose(4'hF, 100.0);
        expect_phase_after(4'hF, cycle_now(), 2, 4 * FRAME_CYCLES, "after start");
        expect_register(REG_FRAME_OFFSET, 32'(u_far_mapper.start_offset), 32'h7F, "at the start offset");
        wait_cycles(FRAME_CYCLES);
        held_before = latency_in_held;

        // loss and recovery of frame at a new offset
        sticky_clear(-1);
        set_gap(4'hF, 1'b1);
        set_loose(4'hF, 1.0e9);
        u_far_mapper.insert_bits = (offsets[0] - line_offset + 80) % 80;
        wait_cycles(8 * OTU2_WORDS);
        sticky_expect(-1, 32'h1, 32'h1, "frame_lost after the offset moved");
        wait_line_in_frame(4 * OTU2_WORDS);
        expect_register(REG_FRAME_OFFSET, 32'(offsets[0]), 32'h7F, "after recovery");
        wait_cycles(2 * FRAME_CYCLES);
        wait_status(4'hF, 2, 1'b0, 14 * FRAME_CYCLES, "(holdover) after the frame came back");
        wait_cycles(FRAME_CYCLES);
        set_gap(4'hF, 1'b0);
        set_loose(4'hF, 100.0);
        wait_aligned(4'hF, 4 * FRAME_CYCLES, "after the frame came back");
        expect_phase_after(4'hF, cycle_now(), 2, 4 * FRAME_CYCLES, "after the frame came back");
        for (int n = 0; n < client_count; n++)
            if (discontinuities[n] == 0)
                fail($sformatf("client %0d: no new read position after the frame came back", n));
        note($sformatf("offset %0d: %0d buffer words with the last bit held by the aligner", offsets[0], latency_in_held - held_before));
        if (latency_in_held == held_before)
            fail($sformatf("offset %0d: no buffer word with its last bit held", offsets[0]));
        // The outage ends in recenterings that find some clients early and
        // some late. The late ones skip bits, the early ones repeat none.
        for (int n = 0; n < client_count; n++)
            repeated_before[n] = repeated_bits(n);
        line_outage();
        for (int n = 0; n < client_count; n++)
            if (repeated_bits(n) != repeated_before[n])
                fail($sformatf("client %0d: %0d client bits sent a second time after the line outage", n, repeated_bits(n) - repeated_before[n]));

        // more offsets, each from a core reset; only the write side is needed
        for (int i = 1; i < offsets.size(); i++) begin
            longint edge_time;
            held_before = latency_in_held;
            set_gap(4'hF, 1'b1);
            pulse_core_reset(16);
            u_far_mapper.insert_bits = (offsets[i] - line_offset + 80) % 80;
            access_after_reset();
            for (int n = 0; n < client_count; n++)
                write_client_control(n, 32'h1);
            send_epoch_pulse(edge_time);
            wait_line_in_frame(6 * OTU2_WORDS);
            expect_register(REG_FRAME_OFFSET, 32'(offsets[i]), 32'h7F, "after a core reset");
            wait_cycles(3 * FRAME_CYCLES);
            note($sformatf("offset %0d: %0d buffer words with the last bit held by the aligner", offsets[i], latency_in_held - held_before));
            // bytes start on lanes offset + 8k, so past 72 no last bit is held
            if (offsets[i] != 0 && offsets[i] <= 72 && latency_in_held == held_before)
                fail($sformatf("offset %0d: no buffer word was written, or none with its last bit held", offsets[i]));
        end
    endtask

    // The frames that the demapper leaves undelivered carry no ODU1 byte, so
    // each ODU1 stream stays whole only if none of their bytes reaches a
    // partition and the first frame delivered takes its justification. The
    // line moves during the outage, away from the old row count.
    localparam int OUTAGE_FRAMES = 3;

    task automatic line_outage();
        longint limit;
        set_gap(4'hF, 1'b1);
        set_loose(4'hF, 1.0e9);
        sticky_clear(-1);
        for (int n = 0; n < client_count; n++)
            sticky_clear(n);
        u_far_mapper.outage_shift_bits = 80 * random_range(8, 1600) + random_range(1, 79);
        u_far_mapper.outage_frames = OUTAGE_FRAMES;
        limit = cycle_now() + (OUTAGE_FRAMES + 8) * OTU2_WORDS;
        while (u_far_mapper.outage_frames != 0 && cycle_now() < limit)
            wait_cycles(200);
        wait_line_in_frame(3 * OTU2_WORDS);
        expect_register(REG_FRAME_OFFSET, 32'(line_offset), 32'h7F, "after a line outage");

        // two ODU1 frames, so every slot has its JC and FAS checked
        wait_cycles(2 * FRAME_CYCLES);
        sticky_expect(-1, 32'h1, 32'h3, "frame_lost, and no mfas_error from the first frame after a line outage");
        for (int n = 0; n < client_count; n++) begin
            expect_register(client_address(n, REG_STATUS), 32'h1, 32'h1, "frame_lock through a line outage");
            sticky_expect(n, 32'h0, 32'h5, "no frame_lost or gmp_crc_error through a line outage");
        end
    endtask

    // ========================================================================
    // Justification extremes
    // ========================================================================

    task automatic test_justify();
        longint start_cycle;
        longint counts [CLIENTS][4];

        // Client 0 and 2 sit at the AMP limits, client 3 and 1 at the Cm
        // limits. Client 0 runs 6.5% slow, with a Cm near 14,070, and its
        // phase is left unchecked because the detector and the placement
        // count the nominal bit period.
        set_line(1.4, random_range(0, 79), -65000.0, -100.0, 60.0, 100.0, -21.5, 5.0, 108.5, 40.0);
        power_up();
        configure_all(matching_delay_ns());
        wait_aligned(4'h1, 8 * FRAME_CYCLES, "after start");
        wait_running(4'hE, "after start");
        set_strict(4'hE, 1'b1);
        start_cycle = cycle_now();
        for (int n = 0; n < client_count; n++)
            for (int j = 0; j < 4; j++)
                counts[n][j] = u_far_mapper.jc_count[n][j];
        for (int n = 0; n < client_count; n++)
            sticky_clear(n);
        sticky_clear(-1);

        // JC3 error keeps the previous Cm
        u_far_mapper.jc3_errors[3] = 1;
        wait_cycles(2 * FRAME_CYCLES);
        sticky_expect(3, 32'h4, 32'h4, "gmp_crc_error after a JC3 error");
        sticky_expect(0, 32'h0, 32'h4, "gmp_crc_error on a clean client");

        // A Cm above the payload size makes every payload byte data. The far
        // mapper sends fewer bytes in the frames after it to catch up.
        u_far_mapper.cm_forced[3] = 15300;
        wait_cycles(3 * FRAME_CYCLES);

        // one JC byte in the minority, and JC 2'b10 taken as 2'b00
        u_far_mapper.jc_minority[1] = 3;
        u_far_mapper.jc_ten[3] = 3;
        wait_cycles(2 * FRAME_CYCLES);

        // MFAS error takes no justification in two frames
        u_far_mapper.mfas_errors = 1;
        wait_cycles(FRAME_CYCLES);
        sticky_expect(-1, 32'h2, 32'h2, "mfas_error after a bad MFAS");
        wait_cycles(4 * FRAME_CYCLES);

        for (int n = 0; n < client_count; n++)
            note($sformatf("client %0d: justification 00 %0d, 01 %0d, 10 %0d, 11 %0d since lock", n,
                           u_far_mapper.jc_count[n][0] - counts[n][0], u_far_mapper.jc_count[n][1] - counts[n][1],
                           u_far_mapper.jc_count[n][2] - counts[n][2], u_far_mapper.jc_count[n][3] - counts[n][3]));
        if (u_far_mapper.jc_count[0][3] * 10 < 9 * (u_far_mapper.jc_count[0][0] + u_far_mapper.jc_count[0][1] + u_far_mapper.jc_count[0][3]))
            fail("client 0 was not held at the negative AMP limit");
        if (u_far_mapper.jc_count[2][1] * 10 < 9 * (u_far_mapper.jc_count[2][0] + u_far_mapper.jc_count[2][1] + u_far_mapper.jc_count[2][3]))
            fail("client 2 was not held at the positive AMP limit");
        report_registers();
        for (int n = 0; n < client_count; n++)
            if (phase_count(n, start_cycle) < 8)
                fail($sformatf("client %0d: only %0d phase values", n, phase_count(n, start_cycle)));
    endtask

    // ========================================================================
    // Holdover
    // ========================================================================

    task automatic test_holdover();
        longint loss_cycle;
        longint back_cycle;
        bit     alarm_seen;
        bit     lock_lost_seen;

        set_line(60.0, random_range(0, 79), -40.0, -10.0, 15.0, 35.0, -12.0, 3.0, 18.0, -5.0);
        power_up();
        configure_all(matching_delay_ns());
        wait_running(4'hF, "after start");
        wait_status(4'h8, 1, 1'b1, 10 * FRAME_CYCLES, "(loop_locked) before the faults");
        set_strict(4'hF, 1'b1);
        for (int n = 0; n < client_count; n++)
            sticky_clear(n);

        // one absent and one errored timestamp, and a lost ODU1 frame
        u_far_mapper.stamp_absent[0] = 1;
        u_far_mapper.stamp_crc[1] = 1;
        set_gap(4'h8, 1'b1);
        set_loose(4'h8, 1.0e9);
        // five errored FAS end the lock, and the first FAS found after them
        // is not confirmed by the next
        u_far_mapper.odu1_fas_sequence[3] = '{1, 1, 1, 1, 1, 0, 1, 1};
        loss_cycle = cycle_now();
        alarm_seen = 1'b0;
        lock_lost_seen = 1'b0;
        while (cycle_now() < loss_cycle + 8 * FRAME_CYCLES) begin
            bit [31:0] status;
            read_register(client_address(3, REG_STATUS), status);
            if (status[3])
                alarm_seen = 1'b1;
            if (!status[0])
                lock_lost_seen = 1'b1;
            wait_cycles(400);
        end
        for (int n = 0; n < 2; n++)
            sticky_expect(n, 32'h42, 32'h46, "after one missing timestamp");
        sticky_expect(2, 32'h00, 32'h42, "on a clean client");
        sticky_expect(3, 32'h49, 32'h49, "after the ODU1 frame was lost");
        if (!alarm_seen)
            fail("client 3: fill_alarm never seen while its ODU1 frame was lost");
        if (!lock_lost_seen)
            fail("client 3: frame_lock never dropped");
        for (int n = 0; n < 3; n++)
            if (discontinuities[n] != 0 || data_errors[n] != 0)
                fail($sformatf("client %0d: a missing timestamp cost client data", n));

        // second losses of clients 0 and 1
        fork
            lose_frame_again(0, 19, 5);
            lose_frame_again(1, 23, 7);
        join_none

        // recentering after the frame comes back
        back_cycle = cycle_now();
        wait_status(4'h8, 2, 1'b0, 8 * FRAME_CYCLES, "(holdover) after the frame came back");

        // no timestamp measured four errors above 16 ns, so the lock stays
        expect_register(client_address(3, REG_STATUS), 32'h2, 32'h2, "loop_locked through holdover and recentering");
        if (replacement_words[3] == 0)
            fail("client 3: no replacement word while the buffer was empty");

        // The new data left at once, so the recentering found the client
        // early and holds it back with replacement words, repeating no bit.
        begin
            longint breaks;
            longint count;
            longint limit;
            breaks = discontinuities[3];
            limit = cycle_now() + FRAME_CYCLES / 2;
            do begin
                count = replacement_words[3];
                wait_cycles(100);
            end while (replacement_words[3] != count && cycle_now() < limit);
            if (u_checker3.repeated_bits != 0)
                fail($sformatf("client 3: %0d client bits sent a second time at the recentering", u_checker3.repeated_bits));
            if (discontinuities[3] != breaks)
                fail("client 3: client bits skipped at the recentering");
        end
        set_gap(4'h8, 1'b0);
        set_loose(4'h8, 100.0);
        wait_aligned(4'h8, 2 * FRAME_CYCLES, "after recentering");
        expect_phase_after(4'h8, cycle_now(), 2, 4 * FRAME_CYCLES, "after recentering");
        check_recentering(3, loss_cycle);
        if (phase_worst(3, cycle_now() - 2 * FRAME_CYCLES, cycle_now()) > 8.0)
            fail($sformatf("client 3: phase error %0.3f ns after recentering", phase_worst(3, cycle_now() - 2 * FRAME_CYCLES, cycle_now())));
        wait_status(4'h8, 1, 1'b1, 6 * FRAME_CYCLES, "(loop_locked) after recentering");
        note($sformatf("client 3: %0d replacement words, %0d discontinuities", replacement_words[3], discontinuities[3]));

        // second loss of client 3
        fork
            lose_frame_again(3, 24, 5);
        join_none

        // A standing step of 200 ns in client 2's timestamps gives detector
        // errors above 16 ns for several frames. The lock holds over three of
        // them and ends at the fourth. Each new value is seen in PHASE_ERROR,
        // which the detector writes up to half a frame after the bit left.
        wait_status(4'h4, 1, 1'b1, 4 * FRAME_CYCLES, "(loop_locked) before the timestamp step");
        set_loose(4'h4, 1.0e9);
        phase_strict[2] = 1'b0;
        begin
            bit [31:0] last_error;
            int        far_errors;
            longint    limit;
            read_register(client_address(2, REG_PHASE_ERROR), last_error);
            u_far_mapper.stamp_step_units[2] = 3200;
            far_errors = 0;
            limit = cycle_now() + 10 * FRAME_CYCLES;
            while (far_errors < 4 && cycle_now() < limit) begin
                bit [31:0] value;
                wait_cycles(400);
                read_register(client_address(2, REG_PHASE_ERROR), value);
                if (value == last_error)
                    continue;
                last_error = value;
                if ($signed(value[15:0]) > 16'sd256 || $signed(value[15:0]) < -16'sd256)
                    far_errors++;
                else
                    far_errors = 0;
                if (far_errors >= 3) begin
                    wait_cycles(50);
                    expect_register(client_address(2, REG_STATUS), far_errors < 4 ? 32'h2 : 32'h0, 32'h2,
                                    $sformatf("loop_locked after %0d detector errors above 16 ns", far_errors));
                end
            end
            if (far_errors < 4)
                fail($sformatf("client 2: %0d detector errors above 16 ns after a timestamp step of 200 ns", far_errors));
        end
        sticky_expect(2, 32'h0, 32'h4F, "after a timestamp step");

        // With ki_shift at 15 every error overflows the integrator, which
        // must then hold the limit of its LOOP_WIDTH bits on the error's side.
        set_gap(4'h4, 1'b1);
        write_register(client_address(2, REG_LOOP_GAIN), 32'hF9);
        for (int update = 0; update < 2; update++) begin
            bit [31:0] freq;
            bit [31:0] phase;
            longint    integrator;
            bit        at_limit;
            freq = port_freq(2);
            for (int wait_count = 0; wait_count < 3 * FRAME_CYCLES && port_freq(2) == freq; wait_count++)
                @(negedge clk_core);
            freq = port_freq(2);
            read_register(client_address(2, REG_PHASE_ERROR), phase);
            integrator = longint'($signed(freq - nominal_freq[2])) - (longint'($signed(phase[15:0])) <<< KP_RESET);
            at_limit = 1'b0;
            for (int width = 20; width <= 28; width++) begin
                if ($signed(phase[15:0]) < 0 && integrator == -(64'sd1 <<< (width - 1)))
                    at_limit = 1'b1;
                if ($signed(phase[15:0]) > 0 && integrator == (64'sd1 <<< (width - 1)) - 1)
                    at_limit = 1'b1;
            end
            if (!at_limit)
                fail($sformatf("client 2: integrator %0d after e %0d with ki_shift 15, not at a limit",
                               integrator, $signed(phase[15:0])));
        end

        // recenterings done, short buffer met
        while (recenterings_open != 0)
            wait_cycles(500);
        if (recentering_short_words == 0 && seed == 1)
            fail("no recentering met a short buffer between its snapshot and its hold");
    endtask

    // ------------------------------------------------------------------------
    // Early recentering
    // ------------------------------------------------------------------------

    // A recentering that finds the client early sends the timestamped bit of
    // its own frame microseconds early, at the snapshot, and then holds the
    // read position with a run of replacement words. The next timestamped
    // bit must then leave at ts + D as closely as after a placement at
    // start: within half the 8 ns step in which the detector sees network
    // time, one bit, and up to 2 ns of drift over the frame at the frozen
    // frequency. A hold one word too long adds 16.28 ns.
    localparam real EARLY_NS       = -1000.0;
    localparam int  HOLD_WORDS     = 16;
    localparam real RECENTERING_NS = 7.0;

    // Replacement words for a short buffer between the early bit and the
    // hold are the case that the hold must absorb, so they are counted.
    longint recentering_short_words = 0;
    int     recenterings_open = 0;

    function automatic void check_recentering(int client, longint from_cycle);
        int     early;
        int     hold;
        int     placed;
        longint after;
        longint short_words;
        real    error;
        string  side;

        // hold, the first long run after an early bit
        early = -1;
        hold = -1;
        after = from_cycle;
        foreach (replacement_runs[client][i]) begin
            if (hold >= 0 || replacement_runs[client][i].first_cycle <= from_cycle
                || replacement_runs[client][i].words < HOLD_WORDS)
                continue;
            foreach (phase_log[client][j])
                if (phase_log[client][j].cycle > after && phase_log[client][j].cycle < replacement_runs[client][i].first_cycle
                    && phase_log[client][j].error_ns < EARLY_NS)
                    early = j;
            if (early >= 0)
                hold = i;
            after = replacement_runs[client][i].last_cycle;
        end
        if (hold < 0) begin
            fail($sformatf("client %0d: no early recentering with a hold after cycle %0d", client, from_cycle));
            return;
        end

        // short-buffer words before the hold
        short_words = 0;
        foreach (replacement_runs[client][i])
            if (replacement_runs[client][i].first_cycle > phase_log[client][early].cycle && i < hold)
                short_words += replacement_runs[client][i].words;
        recentering_short_words += short_words;

        // first timestamped bit after the hold
        placed = -1;
        foreach (phase_log[client][j])
            if (placed < 0 && phase_log[client][j].cycle > replacement_runs[client][hold].last_cycle)
                placed = j;
        if (placed < 0) begin
            fail($sformatf("client %0d: no timestamped bit after the hold of the recentering", client));
            return;
        end
        error = phase_log[client][placed].error_ns;
        note($sformatf("client %0d: recentering held %0d words after %0d replacement words for a short buffer, next timestamped bit %0.3f ns from ts + D",
                       client, replacement_runs[client][hold].words, short_words, error));
        if (error > RECENTERING_NS || error < -RECENTERING_NS) begin
            if (error < 0.0)
                side = "before";
            else
                side = "after";
            fail($sformatf("client %0d: timestamped bit left %0.2f ns %s ts + D at the recentering",
                           client, error < 0.0 ? -error : error, side));
        end
    endfunction

    // Clients 0, 1 and 3 lose their ODU1 frames a second time while client
    // 2 takes its timestamp step. The errored frames are fixed in the far
    // mapper's count. With seed 1, the seed of the sign-off run, clients 0
    // and 1 then meet a short buffer between the snapshot and the hold.
    // Another seed starts each loss at once if its frame has passed.
    task automatic lose_frame_again(int client, longint first_frame, int frames);
        longint loss_cycle;
        bit [3:0] mask;
        recenterings_open++;
        mask = 4'(1 << client);
        while (frame_now(client) < first_frame - 1)
            wait_frame_start(client);
        set_gap(mask, 1'b1);
        set_loose(mask, 1.0e9);
        loss_cycle = cycle_now();
        repeat (frames)
            u_far_mapper.odu1_fas_sequence[client].push_back(1);
        wait_status(mask, 2, 1'b1, (frames + 2) * FRAME_CYCLES, "(holdover) after the errored FAS");
        wait_status(mask, 2, 1'b0, 8 * FRAME_CYCLES, "(holdover) after the second frame loss");
        expect_phase_after(mask, cycle_now(), 1, 2 * FRAME_CYCLES, "after the second recentering");
        check_recentering(client, loss_cycle);
        set_gap(mask, 1'b0);
        set_loose(mask, 100.0);
        recenterings_open--;
    endtask

    // ========================================================================
    // Time reference
    // ========================================================================

    task automatic test_tref();
        longint mark;
        bit [31:0] value;

        set_line(1.4, random_range(0, 79), 25.0, -35.0, 10.0, -20.0, 7.0, -7.0, 0.0, 15.0);
        power_up();
        configure_all(matching_delay_ns());
        wait_time_valid(2000);
        check_network_time("after the first epoch");
        wait_running(4'hF, "after start");
        set_strict(4'hF, 1'b1);

        // reference reset alone, at its minimum length
        sticky_clear(-1);
        for (int n = 0; n < client_count; n++)
            sticky_clear(n);
        set_loose(4'hF, 40.0);
        for (int n = 0; n < client_count; n++)
            phase_strict[n] = 1'b0;

        // A pulse sampled by the synchronizer's second edge after the release
        // meets a domain still in reset and is no epoch. Stamps are blanked
        // from here up to the epoch after the second reset.
        stamp_blank = 1'b1;
        pulse_tref_reset(8);
        @(posedge clk_tref);
        drive_epoch_pulse();
        wait_cycles(30);
        expect_register(REG_LINE_STATUS, 32'h0, 32'h2, "time_valid after a reference reset");
        expect_register(REG_NETWORK_TIME, 32'h0, 32'h8000_0000, "after a reference reset");
        sticky_expect(-1, 32'h4, 32'hC, "time_lost, and no epoch_seen from a pulse sampled in reset");
        wait_cycles(FRAME_CYCLES);
        for (int n = 0; n < client_count; n++)
            expect_register(client_address(n, REG_STATUS), 32'h4, 32'h4, "holdover while time is invalid");
        wait_cycles(FRAME_CYCLES / 4);

        // the first pulse sampled out of reset is an epoch
        begin
            longint edge_time;
            pulse_tref_reset(8);
            repeat (2) @(posedge clk_tref);
            edge_time = $time;
            drive_epoch_pulse();
            epoch_ps = edge_time + EPOCH_EDGE * TREF_PERIOD_PS;
            stamp_valid_from_ps = edge_time;
            stamp_blank = 1'b0;
        end
        wait_time_valid(2000);
        sticky_expect(-1, 32'h8, 32'h8, "epoch_seen from the first pulse sampled out of reset");
        settle_time("after the reference reset");

        // stopped reference
        sticky_clear(-1);
        tref_running = 1'b0;
        wait_cycles(60);
        expect_register(REG_LINE_STATUS, 32'h0, 32'h2, "time_valid with the reference stopped");
        sticky_expect(-1, 32'h4, 32'h4, "time_lost with the reference stopped");
        tref_running = 1'b1;
        wait_cycles(FRAME_CYCLES / 2);
        expect_register(REG_LINE_STATUS, 32'h0, 32'h2, "time_valid after the reference restarted");
        for (int n = 0; n < client_count; n++)
            expect_register(client_address(n, REG_STATUS), 32'h4, 32'h4, "holdover after the reference stopped");
        recover_time("after the stopped reference");

        // steps of two in one core cycle keep time valid
        sticky_clear(-1);
        for (int n = 0; n < client_count; n++) begin
            sticky_clear(n);
            phase_strict[n] = 1'b0;
        end
        reference_stretch(4000, 8);
        note($sformatf("reference stretch of 4 ns: largest step %0d, %0d steps of two", tref_step_max, tref_double_steps));
        if (tref_step_max != 2 || tref_double_steps == 0)
            fail($sformatf("reference stretch of 4 ns gave a largest step of %0d and %0d steps of two", tref_step_max, tref_double_steps));
        expect_register(REG_LINE_STATUS, 32'h2, 32'h2, "time_valid across steps of two");
        sticky_expect(-1, 32'h0, 32'hC, "no time_lost or epoch_seen across steps of two");
        check_network_time("after steps of two");
        for (int n = 0; n < client_count; n++) begin
            expect_register(client_address(n, REG_STATUS), 32'h0, 32'h4, "no holdover across steps of two");
            sticky_expect(n, 32'h0, 32'h40, "no holdover_entered across steps of two");
        end
        wait_cycles(FRAME_CYCLES);
        set_strict(4'hF, 1'b1);
        expect_phase_after(4'hF, cycle_now(), 2, 4 * FRAME_CYCLES, "after steps of two");

        // A 2.6 ns period gives steps of two and three and never four, so the
        // limit is met exactly at the first illegal step.
        sticky_clear(-1);
        for (int n = 0; n < client_count; n++)
            phase_strict[n] = 1'b0;
        reference_stretch(2600, 12);
        note($sformatf("reference stretch of 2.6 ns: largest step %0d", tref_step_max));
        if (tref_step_max != 3)
            fail($sformatf("reference stretch of 2.6 ns gave a largest step of %0d, 3 expected", tref_step_max));
        expect_register(REG_LINE_STATUS, 32'h0, 32'h2, "time_valid after a step of three");
        sticky_expect(-1, 32'h4, 32'h4, "time_lost after a step of three");
        for (int n = 0; n < client_count; n++)
            expect_register(client_address(n, REG_STATUS), 32'h4, 32'h4, "holdover after a step of three");
        recover_time("after a step of three");

        // The count is run fast to about 20,000 reference cycles short of its
        // wrap, so that it wraps in valid time after the next epoch.
        for (int n = 0; n < client_count; n++)
            phase_strict[n] = 1'b0;
        tref_fast_edges = (64'd1 << 20) - 20000 - reference_count();
        while (tref_fast_edges > 0)
            @(posedge clk_core);
        wait_cycles(40);
        expect_register(REG_LINE_STATUS, 32'h0, 32'h2, "time_valid with the reference count run fast");
        sticky_clear(-1);
        recover_time("before the count wraps");
        if (reference_count() < (64'd1 << 20))
            fail($sformatf("reference count at %0d, short of its wrap", reference_count()));
        sticky_expect(-1, 32'h8, 32'hC, "epoch_seen, and no time_lost, across the reference count's wrap");
        check_network_time("after the reference count wrapped");

        // epoch while time is valid
        sticky_clear(-1);
        new_epoch();
        wait_cycles(20);
        sticky_expect(-1, 32'h8, 32'hC, "epoch_seen, and no time_lost, after an epoch in valid time");
        check_network_time("after an epoch in valid time");
        mark = cycle_now();
        wait_status(4'hF, 2, 1'b0, 6 * FRAME_CYCLES, "(holdover) after the epoch");
        set_strict(4'hF, 1'b1);
        expect_phase_after(4'hF, mark, 3, 6 * FRAME_CYCLES, "after the epoch");
        for (int n = 0; n < client_count; n++)
            if (discontinuities[n] != 0)
                fail($sformatf("client %0d: client data lost over the time faults", n));
        read_register(REG_NETWORK_TIME, value);
    endtask

    // A run of short reference periods, then one long period that puts the
    // next edge back on the 8 ns grid, so the bench's network time holds
    // again once the stretch is over.
    task automatic reference_stretch(longint short_ps, int edges);
        @(posedge clk_tref);
        tref_step_max = 0;
        tref_double_steps = 0;
        repeat (edges)
            tref_stretch.push_back(short_ps);
        tref_stretch.push_back(longint'(edges + 1) * TREF_PERIOD_PS - longint'(edges) * short_ps);
        while (tref_stretch.size() > 0)
            @(posedge clk_tref);
        wait_cycles(40);
    endtask

    task automatic recover_time(string what);
        new_epoch();
        settle_time(what);
    endtask

    task automatic settle_time(string what);
        longint mark;
        wait_time_valid(2000);
        check_network_time(what);
        mark = cycle_now();
        wait_status(4'hF, 2, 1'b0, 6 * FRAME_CYCLES, $sformatf("(holdover) %s", what));
        expect_phase_after(4'hF, mark, 2, 6 * FRAME_CYCLES, what);
        set_strict(4'hF, 1'b1);
        wait_cycles(FRAME_CYCLES);
        for (int n = 0; n < client_count; n++)
            phase_strict[n] = 1'b0;
    endtask

    // ========================================================================
    // Triplicated loop state
    // ========================================================================

    task automatic inject_once(int client, int target, int copy, int bit_index, bit [3:0] strobe, bit go, bit expect_flag);
        bit [31:0] flag;
        flag = target == 0 ? 32'h10 : 32'h20;
        write_register(client_address(client, REG_INJECT), {go, 18'b0, 5'(bit_index), 5'b0, 2'(copy), 1'(target)}, strobe);
        wait_cycles(8);
        sticky_expect(client, expect_flag ? flag : 32'h0, 32'h30,
                      $sformatf("after INJECT target %0d copy %0d bit %0d strobe %0h go %0d", target, copy, bit_index, strobe, go));
        write_register(client_address(client, REG_STICKY), 32'h30);
        sticky_expect(client, 32'h0, 32'h30, "after clearing the disagreement bits");
    endtask

    // One upset through INJECT, then the disagreement bits are read and
    // cleared. A frequency flip that passed the vote would show on
    // client<n>_freq as a change of exactly the injected bit.
    task automatic inject_and_read(int client, int target, int copy, int bit_index, output bit [1:0] flags_seen);
        bit [31:0] freq_earlier;
        bit [31:0] flags;
        freq_earlier = port_freq(client);
        write_register(client_address(client, REG_INJECT), {1'b1, 18'b0, 5'(bit_index), 5'b0, 2'(copy), 1'(target)});
        wait_cycles(8);
        read_register(client_address(client, REG_STICKY), flags);
        write_register(client_address(client, REG_STICKY), 32'h30);
        if (target == 1 && (port_freq(client) ^ freq_earlier) == 32'd1 << bit_index)
            fail($sformatf("client %0d: INJECT of frequency bit %0d in copy %0d reached client%0d_freq", client, bit_index, copy, client));
        flags_seen = flags[5:4];
    endtask

    task automatic test_tmr();
        int width_seen [CLIENTS][3];

        set_line(1.4, random_range(0, 79), -20.0, 30.0, 5.0, 12.0, -6.0, 2.0, 11.0, -9.0);
        power_up();
        for (int n = 0; n < 3; n++)
            configure_client(n, matching_delay_ns());
        configure_client(3, matching_delay_ns(), 1'b0);
        wait_running(4'hF, "after start");
        set_strict(4'h7, 1'b1);
        for (int n = 0; n < client_count; n++)
            sticky_clear(n);

        // An integrator flip that passed the vote would break the step of the
        // next loop update, so the running loops are checked meanwhile.
        loop_check_stop = 1'b0;
        for (int n = 0; n < 3; n++) begin
            automatic int client = n;
            fork
                check_loop_arithmetic(client, 64'h7FFF_FFFF_FFFF, 4);
            join_none
        end

        // every bit of every copy
        for (int n = 0; n < client_count; n++) begin
            for (int copy = 0; copy < copy_count; copy++) begin
                width_seen[n][copy] = -1;
                for (int bit_index = 0; bit_index < 32; bit_index++) begin
                    bit [1:0] flags;
                    inject_and_read(n, 0, copy, bit_index, flags);
                    if (flags[1])
                        fail($sformatf("client %0d: integrator INJECT set frequency_disagree", n));
                    if (flags[0] && width_seen[n][copy] >= 0)
                        fail($sformatf("client %0d: integrator bit %0d of copy %0d acts, bit %0d did not", n, bit_index, copy, width_seen[n][copy]));
                    if (!flags[0] && width_seen[n][copy] < 0)
                        width_seen[n][copy] = bit_index;
                end
                if (width_seen[n][copy] < 0)
                    width_seen[n][copy] = 32;
                if (width_seen[n][copy] < 20 || width_seen[n][copy] > 28)
                    fail($sformatf("client %0d: integrator copy %0d has %0d bits, 20 to 28 expected", n, copy, width_seen[n][copy]));
                if (width_seen[n][copy] != width_seen[0][0])
                    fail($sformatf("client %0d: integrator copy %0d has %0d bits, client 0 copy 0 %0d", n, copy, width_seen[n][copy], width_seen[0][0]));
                for (int bit_index = 0; bit_index < 32; bit_index++) begin
                    bit [1:0] flags;
                    inject_and_read(n, 1, copy, bit_index, flags);
                    if (flags != 2'b10)
                        fail($sformatf("client %0d: frequency INJECT of bit %0d in copy %0d gave disagreement bits %02b", n, bit_index, copy, flags));
                end
            end

            // only a go bit written through byte lane 3 acts
            inject_once(n, 1, 1, 5, 4'h7, 1'b1, 1'b0);
            inject_once(n, 0, 2, 3, 4'hF, 1'b0, 1'b0);
        end
        note($sformatf("integrator width %0d from INJECT", width_seen[0][0]));
        loop_check_stop = 1'b1;
        for (int n = 0; n < client_count; n++)
            if (discontinuities[n] != 0 || data_errors[n] != 0)
                fail($sformatf("client %0d: injected upsets changed the client data", n));
        wait_cycles(2 * FRAME_CYCLES);
        fork
            begin
                window_below_clamp();
                placement_above_clamp();
            end
            target_beyond_buffer();
        join
    endtask

    // ========================================================================
    // Fill window and placement clamp
    // ========================================================================

    // A DELAY just above the measured transit asks for an almost empty
    // buffer, so the placement clamps the fill to 6 words. The fill then runs
    // at least 3 words above the target, so a window of 2 words raises fill_alarm.
    task automatic window_below_clamp();
        bit [31:0] transit;
        bit        alarm_seen;
        longint    limit;

        set_gap(4'h1, 1'b1);
        set_loose(4'h1, 1.0e9);
        read_register(client_address(0, REG_TRANSIT), transit);
        write_client_control(0, 32'h0);
        write_delay(0, longint'(transit) + 30);
        write_register(client_address(0, REG_FILL_WINDOW), 32'h2);
        write_client_control(0, 32'h3);

        alarm_seen = 1'b0;
        limit = cycle_now() + 6 * FRAME_CYCLES;
        while (!alarm_seen && cycle_now() < limit) begin
            bit [31:0] status;
            read_register(client_address(0, REG_STATUS), status);
            alarm_seen = status[3];
            wait_cycles(1000);
        end
        if (!alarm_seen)
            fail("client 0: no fill_alarm with a window of 2 words around an empty target");
    endtask

    // DELAY is set 376 ns above the transit, which places the fill at about
    // 7 words, just above the clamp, and has bit 2 set. The first phase values
    // show the placement, and the settled ones must match DELAY to better
    // than its 4 ns bit.
    task automatic placement_above_clamp();
        bit [31:0] transit;
        longint    start_cycle;
        real       settled;
        int        count;

        read_register(client_address(0, REG_TRANSIT), transit);
        write_client_control(0, 32'h0);
        write_delay(0, ((longint'(transit) + 376) & ~64'd7) | 64'd4);
        write_register(client_address(0, REG_FILL_WINDOW), 32'h30);
        write_client_control(0, 32'h3);
        start_cycle = cycle_now();

        // the integrator restarts from 0 after enable was cleared
        loop_check_stop = 1'b0;
        fork
            check_loop_arithmetic(0, start_cycle + 10 * FRAME_CYCLES, 4, 1'b1);
            wait_cycles(10 * FRAME_CYCLES);
        join

        settled = 0.0;
        count = 0;
        foreach (phase_log[0][i]) begin
            real value;
            if (phase_log[0][i].cycle < start_cycle)
                continue;
            value = phase_log[0][i].error_ns;
            if (count < 3 && (value > 8.0 || value < -8.0))
                fail($sformatf("client 0: phase error %0.3f ns after a placement at 7 words", value));
            if (count >= 4) begin
                settled += value;
                if (value > 3.0 || value < -3.0)
                    fail($sformatf("client 0: settled phase error %0.3f ns with DELAY %0d ns", value, delay_ns[0]));
            end
            count++;
        end
        if (count < 8)
            fail($sformatf("client 0: only %0d phase values after the placement at 7 words", count));
        else if (settled / real'(count - 4) > 2.0 || settled / real'(count - 4) < -2.0)
            fail($sformatf("client 0: mean settled phase error %0.3f ns with DELAY %0d ns", settled / real'(count - 4), delay_ns[0]));
    endtask

    // Fill targets of 330, 420 and 600 words lie beyond the buffer. The
    // placement clamps the fill to 250 words, which must raise fill_alarm
    // with the reset window of 48 words.
    task automatic target_beyond_buffer();
        int     words [CLIENTS];
        int     alarm_low [CLIENTS];
        int     fill_high [CLIENTS];
        longint limit;

        words = '{0, 330, 420, 600};
        for (int n = 1; n < client_count; n++) begin
            bit [31:0] transit;
            set_gap(4'(1 << n), 1'b1);
            set_loose(4'(1 << n), 1.0e9);
            read_register(client_address(n, REG_TRANSIT), transit);
            write_client_control(n, 32'h0);
            write_delay(n, longint'(transit) + longint'(real'(words[n]) * 128.0 / 2.4576));
            write_client_control(n, n == 3 ? 32'h1 : 32'h3);
            alarm_low[n] = 0;
            fill_high[n] = 0;
        end

        // the placement comes with the second good timestamp
        wait_cycles(4 * FRAME_CYCLES);
        limit = cycle_now() + 2 * FRAME_CYCLES;
        while (cycle_now() < limit) begin
            for (int n = 1; n < client_count; n++) begin
                bit [31:0] status;
                bit [31:0] fill;
                read_register(client_address(n, REG_STATUS), status);
                read_register(client_address(n, REG_FILL), fill);
                if (!status[3])
                    alarm_low[n]++;
                if (int'(fill[8:0]) > fill_high[n])
                    fill_high[n] = int'(fill[8:0]);
            end
            wait_cycles(FRAME_CYCLES / 4);
        end
        for (int n = 1; n < client_count; n++) begin
            if (fill_high[n] < 240)
                fail($sformatf("client %0d: fill at most %0d words for a target of %0d words", n, fill_high[n], words[n]));
            if (alarm_low[n] != 0)
                fail($sformatf("client %0d: fill_alarm 0 in %0d reads for a fill target of %0d words, fill up to %0d words", n, alarm_low[n], words[n], fill_high[n]));
        end
    endtask

    // ========================================================================
    // Small fill targets
    // ========================================================================

    function automatic longint frame_now(int client);
        return u_far_mapper.odu1_frame[client];
    endfunction

    task automatic wait_frame_start(int client);
        longint frame;
        frame = frame_now(client);
        while (frame_now(client) == frame)
            @(posedge clk_core);
    endtask

    // The transit that the detector measures runs to the write packer, which
    // takes a client bit ten cycles after it was on otu_data.
    localparam int PACKER_CYCLES = 10;

    // transit of the first client bit of the frame now on the line, in ns
    function automatic real frame_transit_ns(int client);
        foreach (stamp_queue[client][i])
            if (stamp_queue[client][i].frame == frame_now(client) && source_has(client, stamp_queue[client][i].bit_index, 8))
                return (real'(core_edge_ps(bit_cycle(client, stamp_queue[client][i].bit_index) + PACKER_CYCLES))
                        - stamp_queue[client][i].entry_ps) / 1000.0;
        return -1.0;
    endfunction

    localparam real WORD_NS = 128.0 / 2.4576;

    // The client is started again so that the second frame after the restart
    // gives the placement, and DELAY is written once that frame's first client
    // bit is on the line, for a fill target of the given words.
    task automatic place_low(int client, real words, int frames);
        real       transit;
        real       target;
        bit [31:0] measured;
        bit [31:0] sticky;
        longint    start_cycle;
        longint    replacements;
        longint    breaks;
        bit        alarm_seen;
        bit        lock_seen;
        real       first;
        real       earliest;
        real       latest;
        int        count;

        set_gap(4'(1 << client), 1'b1);
        set_loose(4'(1 << client), 1.0e9);
        write_client_control(client, 32'h0);
        wait_frame_start(client);
        wait_cycles(FRAME_CYCLES / 2);
        write_client_control(client, 32'h3);
        wait_frame_start(client);
        wait_frame_start(client);
        wait_cycles(60);
        transit = frame_transit_ns(client);
        if (transit < 0.0)
            fail($sformatf("client %0d: first client bit of frame %0d not found", client, frame_now(client)));
        write_delay(client, longint'(transit + words * WORD_NS + 0.5));
        start_cycle = cycle_now();

        // the placement's own transit gives the target that it used
        wait_cycles(FRAME_CYCLES / 2 + 200);
        read_register(client_address(client, REG_TRANSIT), measured);
        target = real'(delay_ns[client] - longint'(measured[22:0])) / WORD_NS;
        if (target < words - 0.5 || target > words + 0.5)
            fail($sformatf("client %0d: placement for %0.2f words used a fill target of %0.2f", client, words, target));

        // words after the first ones that follow the jump
        wait_cycles(FRAME_CYCLES / 2);
        sticky_clear(client);
        replacements = replacement_words[client];
        breaks = discontinuities[client] + data_errors[client];
        alarm_seen = 1'b0;
        lock_seen = 1'b0;
        for (int quarter = 0; quarter < 4 * frames; quarter++) begin
            bit [31:0] status;
            wait_cycles(FRAME_CYCLES / 4);
            read_register(client_address(client, REG_STATUS), status);
            alarm_seen |= status[3];
            lock_seen |= status[1];
        end
        read_register(client_address(client, REG_STICKY), sticky);
        replacements = replacement_words[client] - replacements;
        breaks = discontinuities[client] + data_errors[client] - breaks;

        first = 0.0;
        earliest = 1.0e9;
        latest = -1.0e9;
        count = 0;
        foreach (phase_log[client][i]) begin
            real value;
            if (phase_log[client][i].cycle <= start_cycle)
                continue;
            value = phase_log[client][i].error_ns;
            if (count == 0)
                first = value;
            if (value < earliest)
                earliest = value;
            if (value > latest)
                latest = value;
            count++;
        end
        note($sformatf("client %0d: fill target %0.2f words, %0d phase values from %0.3f ns (first %0.3f) to %0.3f ns, %0d replacement words, loop_locked %0d",
                       client, target, count, earliest, first, latest, replacements, lock_seen));

        // The clamp only moves the read position later, and the snapshot fill
        // is at most 2 words above the target, so a target below 4 words is
        // always moved by at least the words it lacks.
        if (count < frames)
            fail($sformatf("client %0d: only %0d phase values after a placement at %0.2f words", client, count, target));
        if (first < -8.0)
            fail($sformatf("client %0d: first phase error %0.3f ns after a placement at %0.2f words, early", client, first, target));
        if (target < 4.0 && first < (4.0 - target) * WORD_NS - 8.0)
            fail($sformatf("client %0d: first phase error %0.3f ns after a placement at %0.2f words, not clamped to 6", client, first, target));
        if (breaks != 0)
            fail($sformatf("client %0d: %0d client words out of order at a fill target of %0.2f words", client, breaks, target));
        if (sticky[3] != (replacements != 0))
            fail($sformatf("client %0d: replacement_sent %0d after %0d replacement words", client, sticky[3], replacements));
        if (alarm_seen)
            fail($sformatf("client %0d: fill_alarm at a fill target of %0.2f words with a window of 48", client, target));
    endtask

    // Time becomes valid in the middle of a frame of client 0, after its
    // first client byte entered the packer, so that frame's timestamp is not
    // taken and the placement uses the second frame after it.
    task automatic epoch_inside_frame();
        longint frame;
        longint edge_time;
        wait_status(4'h1, 0, 1'b1, 6 * FRAME_CYCLES, "(frame_lock) before the first epoch");
        expect_register(REG_LINE_STATUS, 32'h0, 32'h2, "time_valid before the first epoch");
        wait_frame_start(0);
        frame = frame_now(0);
        wait_cycles(FRAME_CYCLES / 4);
        send_epoch_pulse(edge_time);
        epoch_ps = edge_time + EPOCH_EDGE * TREF_PERIOD_PS;
        wait_time_valid(200);
        note($sformatf("client 0: time valid inside frame %0d", frame));
        while (frame_now(0) < frame + 2 && !aligned[0])
            wait_cycles(20);
        if (aligned[0])
            fail($sformatf("client 0: placed before frame %0d, on the timestamp of a frame that began while time was invalid", frame + 2));
        wait_aligned(4'h1, 2 * FRAME_CYCLES, "after the first epoch");
        if (frame_now(0) > frame + 2)
            fail($sformatf("client 0: not placed on the timestamp of frame %0d", frame + 2));
    endtask

    localparam int LOW_FRAMES = 4;

    task automatic test_lowfill();
        set_line(1.4, random_range(0, 79), -20.0, 30.0, 5.0, 12.0, -6.0, 2.0, 11.0, -9.0);
        planned_epoch_edge = 64'h7FFF_FFFF;
        power_up();
        configure_all(matching_delay_ns());
        epoch_inside_frame();
        wait_running(4'hF, "after start");

        // a clamped placement, and programmed fills of 6 and 7 words
        fork
            place_low(0, 2.5, LOW_FRAMES);
            place_low(1, 6.0, LOW_FRAMES);
            place_low(2, 6.5, LOW_FRAMES);
            place_low(3, 7.0, LOW_FRAMES);
        join
    endtask

    // ========================================================================
    // Far-mapper offset at the specification's limits
    // ========================================================================

    // NOMINAL_FREQ of a client at exactly 2457.6 Mbit/s
    function automatic bit [31:0] nominal_frequency_word();
        return 32'(longint'(CLIENT_RATE / 40.0 * real'(period_ps) * 1.0e-12 * 4294967296.0));
    endfunction

    // Integrator found from F = NOMINAL_FREQ + I + (e << kp_shift), read just
    // after an update so that PHASE_ERROR holds the e that F shows.
    task automatic read_integrator(int client, output longint integrator, output longint error);
        bit [31:0] freq;
        bit [31:0] phase;
        freq = port_freq(client);
        for (int wait_count = 0; wait_count < 2 * FRAME_CYCLES && port_freq(client) == freq; wait_count++)
            @(negedge clk_core);
        wait_cycles(20);
        freq = port_freq(client);
        read_register(client_address(client, REG_PHASE_ERROR), phase);
        error = longint'($signed(phase[15:0]));
        integrator = longint'($signed(freq - nominal_freq[client])) - (error <<< KP_RESET);
    endtask

    // The lock rule of the specification, section 6.5, run on the values of
    // PHASE_ERROR read after every loop update, from an enable.
    task automatic check_lock_rule(int client, longint end_cycle);
        bit [31:0] last_freq;
        longint    recent [$];
        int        near;
        int        far;
        bit        locked;
        int        updates;
        longint    rise_cycle;
        near = 0;
        far = 0;
        locked = 1'b0;
        updates = 0;
        rise_cycle = -1;
        @(negedge clk_core);
        last_freq = port_freq(client);
        while (cycle_now() < end_cycle) begin
            bit [31:0] phase;
            bit [31:0] status;
            longint    error;
            longint    sum;
            @(negedge clk_core);
            if (port_freq(client) == last_freq)
                continue;
            last_freq = port_freq(client);
            read_register(client_address(client, REG_PHASE_ERROR), phase);
            read_register(client_address(client, REG_STATUS), status);
            error = longint'($signed(phase[15:0]));
            recent.push_back(error);
            if (recent.size() > 4)
                void'(recent.pop_front());
            sum = 0;
            foreach (recent[i])
                sum += recent[i];
            if (error < 128 && error > -128) begin
                far = 0;
                if (near == 7 && sum < 128 && sum > -128)
                    locked = 1'b1;
                else if (near < 7)
                    near++;
            end else if (error > 256 || error < -256) begin
                near = 0;
                if (far == 3)
                    locked = 1'b0;
                else
                    far++;
            end else begin
                near = 0;
                far = 0;
            end
            if (locked && rise_cycle < 0)
                rise_cycle = cycle_now();
            if (status[1] != locked)
                fail($sformatf("client %0d: loop_locked %0d after e %0.4f ns, the lock rule gives %0d",
                               client, status[1], real'(error) / 16.0, locked));
            updates++;
        end
        note($sformatf("client %0d: lock rule checked over %0d loop updates, lock at cycle %0d", client, updates, rise_cycle));
        if (updates < 12 || rise_cycle < 0)
            fail($sformatf("client %0d: lock rule checked over %0d loop updates only", client, updates));
    endtask

    localparam real OFFSET_PPM    = 100.0;
    localparam real PULL_PPM      = 55.0;
    localparam int  OFFSET_WINDOW = 8;

    // Client 0 runs 100 ppm fast and client 1 100 ppm slow, each against a
    // NOMINAL_FREQ of the nominal rate, so the integrator carries the whole
    // offset. Clients 2 and 3 run 55 ppm fast and slow, which pulls the
    // phase in through a peak of about 9 ns, and their ODU1 rates put the
    // detector's 8 ns time steps on alternate frames. From each client's
    // lock, twelve frames must hold the phase target, and from the lock of
    // all four, twelve frames must hold lock and a fill inside a window of
    // 8 words.
    task automatic test_offset();
        longint window_start;
        longint window_end;
        longint lock_cycle [CLIENTS];
        longint integrators [CLIENTS];
        longint errors [CLIENTS];
        int     fill_low [CLIENTS];
        int     fill_high [CLIENTS];
        bit     lock_dropped [CLIENTS];
        bit     alarm_seen [CLIENTS];

        set_line(1.4, random_range(0, 79), OFFSET_PPM, -OFFSET_PPM, PULL_PPM, -PULL_PPM, 7.0, -12.0, -16.3, -16.4);
        power_up();
        for (int n = 0; n < client_count; n++) begin
            write_delay(n, matching_delay_ns());
            write_register(client_address(n, REG_FILL_WINDOW), OFFSET_WINDOW);
            write_nominal(n, nominal_frequency_word());
            write_client_control(n, 32'h3);
        end
        for (int n = 0; n < client_count; n++) begin
            automatic int client = n;
            fork
                check_lock_rule(client, cycle_now() + 34 * FRAME_CYCLES);
            join_none
        end
        wait_aligned(4'hF, 8 * FRAME_CYCLES, "after start");
        set_loose(4'hF, 40.0);
        begin
            longint limit;
            bit [3:0] pending;
            limit = cycle_now() + 30 * FRAME_CYCLES;
            pending = 4'hF;
            while (pending != 0 && cycle_now() < limit) begin
                for (int n = 0; n < client_count; n++) begin
                    bit [31:0] status;
                    if (!pending[n])
                        continue;
                    read_register(client_address(n, REG_STATUS), status);
                    if (status[1]) begin
                        pending[n] = 1'b0;
                        lock_cycle[n] = cycle_now();
                    end
                end
                wait_cycles(FRAME_CYCLES / 16);
            end
            for (int n = 0; n < client_count; n++)
                if (pending[n])
                    fail($sformatf("client %0d: loop_locked not set at %0.0f ppm", n, client_ppm_set[n]));
        end
        note($sformatf("loops locked at cycle %0d", cycle_now()));
        for (int n = 0; n < client_count; n++)
            sticky_clear(n);

        // twelve frames from the locked start
        set_strict(4'hF, 1'b1);
        window_start = cycle_now();
        for (int n = 0; n < client_count; n++) begin
            automatic int client = n;
            fill_low[n] = 511;
            fill_high[n] = 0;
            lock_dropped[n] = 1'b0;
            alarm_seen[n] = 1'b0;
            fork
                check_loop_arithmetic(client, window_start + 12 * FRAME_CYCLES, 10);
            join_none
        end
        while (cycle_now() < window_start + 12 * FRAME_CYCLES) begin
            for (int n = 0; n < client_count; n++) begin
                bit [31:0] status;
                bit [31:0] fill;
                read_register(client_address(n, REG_STATUS), status);
                read_register(client_address(n, REG_FILL), fill);
                if (status[2:1] != 2'b01)
                    lock_dropped[n] = 1'b1;
                if (status[3])
                    alarm_seen[n] = 1'b1;
                if (int'(fill[8:0]) < fill_low[n])
                    fill_low[n] = int'(fill[8:0]);
                if (int'(fill[8:0]) > fill_high[n])
                    fill_high[n] = int'(fill[8:0]);
            end
            wait_cycles(FRAME_CYCLES / 8);
        end
        wait_cycles(20);
        window_end = cycle_now();

        // the integrators at their next updates, all clients together
        fork
            read_integrator(0, integrators[0], errors[0]);
            read_integrator(1, integrators[1], errors[1]);
            read_integrator(2, integrators[2], errors[2]);
            read_integrator(3, integrators[3], errors[3]);
        join

        for (int n = 0; n < client_count; n++) begin
            bit [31:0] transit;
            real       target;
            real       offset_ppm;
            longint    integrator;
            longint    count;
            read_register(client_address(n, REG_TRANSIT), transit);
            target = real'(delay_ns[n] - longint'(transit[22:0])) * 2.4576 / 128.0;
            integrator = integrators[n];
            offset_ppm = real'(integrator) / real'(nominal_freq[n]) * 1.0e6;
            count = phase_count(n, window_start) - phase_count(n, window_end + 1);
            note($sformatf("client %0d at %0.0f ppm: worst phase error %0.3f ns over %0d values, fill %0d to %0d words (target %0.1f), integrator %0d (%0.2f ppm)",
                           n, client_ppm_set[n], phase_worst(n, window_start, window_end), count, fill_low[n], fill_high[n], target,
                           integrator, offset_ppm));
            if (count < 12)
                fail($sformatf("client %0d: only %0d phase values in the window at %0.0f ppm", n, count, client_ppm_set[n]));
            note($sformatf("client %0d at %0.0f ppm: loop_locked at cycle %0d, worst phase error %0.3f ns in the twelve frames after it",
                           n, client_ppm_set[n], lock_cycle[n], phase_worst(n, lock_cycle[n], lock_cycle[n] + 12 * FRAME_CYCLES)));
            if (phase_worst(n, lock_cycle[n], lock_cycle[n] + 12 * FRAME_CYCLES) > 8.0)
                fail($sformatf("client %0d: phase error %0.3f ns within twelve frames of loop_locked at %0.0f ppm",
                               n, phase_worst(n, lock_cycle[n], lock_cycle[n] + 12 * FRAME_CYCLES), client_ppm_set[n]));
            if (lock_dropped[n])
                fail($sformatf("client %0d: loop_locked dropped, or holdover, at %0.0f ppm", n, client_ppm_set[n]));
            if (alarm_seen[n])
                fail($sformatf("client %0d: fill_alarm with a window of %0d words at %0.0f ppm", n, OFFSET_WINDOW, client_ppm_set[n]));
            if (real'(fill_low[n]) < target - real'(OFFSET_WINDOW) || real'(fill_high[n]) > target + real'(OFFSET_WINDOW))
                fail($sformatf("client %0d: fill %0d to %0d words, target %0.1f, at %0.0f ppm", n, fill_low[n], fill_high[n], target, client_ppm_set[n]));
            if (offset_ppm - client_ppm_set[n] > 5.0 || offset_ppm - client_ppm_set[n] < -5.0)
                fail($sformatf("client %0d: integrator holds %0.2f ppm at %0.0f ppm", n, offset_ppm, client_ppm_set[n]));
            expect_register(client_address(n, REG_STICKY), 32'h0, 32'hFFFF_FFFF, "after the window at 100 ppm");
        end
        report_registers();
    endtask

    // ========================================================================
    // Recorded line from the reference model
    // ========================================================================

    localparam string CASE_FOLDER = "tests/cases";

    real    case_period_ns = 0.0;
    real    case_epoch_cycle = 0.0;
    longint case_cycles = 0;
    int     case_offset = 0;
    real    case_ppm [CLIENTS] = '{default: 0};
    longint case_bits_base [CLIENTS] = '{default: 0};
    longint case_bits_before [CLIENTS] = '{default: 0};

    function automatic int find_text(string line, string key);
        for (int i = 0; i + key.len() <= line.len(); i++)
            if (line.substr(i, i + key.len() - 1) == key)
                return i;
        return -1;
    endfunction

    function automatic bit json_number(string line, string key, output real value);
        int at;
        at = find_text(line, {"\"", key, "\":"});
        if (at < 0)
            return 1'b0;
        return $sscanf(line.substr(at + key.len() + 3, line.len() - 1), "%f", value) == 1;
    endfunction

    function automatic int open_case(string name);
        int file;
        file = $fopen({CASE_FOLDER, "/", name}, "r");
        if (file == 0)
            fail($sformatf("cannot read %s/%s", CASE_FOLDER, name));
        return file;
    endfunction

    // The header of case.json gives the timing, and each client block its
    // rates and the index of its first listed bit.
    function automatic void read_case_header();
        int    file;
        int    client;
        string line;
        real   value;
        client = -1;
        file = open_case("case.json");
        if (file == 0)
            return;
        while ($fgets(line, file) > 0) begin
            if (json_number(line, "core_period_ns", value))
                case_period_ns = value;
            if (json_number(line, "epoch_cycle", value))
                case_epoch_cycle = value;
            if (json_number(line, "cycles", value))
                case_cycles = longint'(value);
            if (json_number(line, "frame_offset", value))
                case_offset = int'(value);
            if (json_number(line, "client_ppm", value)) begin
                client++;
                if (client < CLIENTS)
                    case_ppm[client] = value;
            end
            if (client >= 0 && client < CLIENTS && json_number(line, "bits_base", value))
                case_bits_base[client] = longint'(value);
            if (client >= 0 && client < CLIENTS && json_number(line, "bits_before_first_word", value))
                case_bits_before[client] = longint'(value);
        end
        $fclose(file);
        if (client != CLIENTS - 1 || case_cycles == 0 || case_period_ns == 0.0)
            fail("case.json lacks fields");
    endfunction

    function automatic void read_case_data();
        int    file;
        string line;
        longint arrived [CLIENTS];

        // line words
        file = open_case("otu2_stream.hex");
        if (file != 0) begin
            while ($fgets(line, file) > 0) begin
                bit [79:0] word;
                if (line.len() > 0 && line[0] != "#" && $sscanf(line, "%h", word) == 1)
                    replay_words.push_back(word);
            end
            $fclose(file);
        end
        if (replay_words.size() != case_cycles)
            fail($sformatf("otu2_stream.hex holds %0d words, case.json says %0d", replay_words.size(), case_cycles));

        // expected client bits, from bits_base on
        for (int n = 0; n < CLIENTS; n++) begin
            file = open_case($sformatf("client%0d_bits.hex", n));
            source_count[n] = 0;
            if (file == 0)
                continue;
            while ($fgets(line, file) > 0) begin
                bit [39:0] word;
                if (line.len() > 0 && line[0] != "#" && $sscanf(line, "%h", word) == 1)
                    for (int i = 4; i >= 0; i--) begin
                        source_byte[n][int'(source_count[n] % HISTORY_BYTES)] = word[8 * i +: 8];
                        source_count[n]++;
                    end
            end
            $fclose(file);
            if (source_count[n] >= HISTORY_BYTES)
                fail($sformatf("client %0d: case longer than the bench's history", n));
            replay_bytes[n] = source_count[n];
        end

        // cycle of each client bit on otu_data, from the bit counts per cycle
        for (int n = 0; n < CLIENTS; n++)
            arrived[n] = case_bits_before[n] - case_bits_base[n];
        file = open_case("arrivals.hex");
        if (file != 0) begin
            longint cycle;
            cycle = 0;
            while ($fgets(line, file) > 0) begin
                int count [CLIENTS];
                if (line.len() == 0 || line[0] == "#")
                    continue;
                if ($sscanf(line, "%h %h %h %h", count[0], count[1], count[2], count[3]) != 4)
                    continue;
                for (int n = 0; n < CLIENTS; n++) begin
                    longint first;
                    first = (arrived[n] + 7) >>> 3;
                    for (longint m = first; 8 * m < arrived[n] + count[n]; m++) begin
                        longint here;
                        here = arrived[n] + count[n] - 8 * m;
                        if (m >= 0 && m < source_count[n])
                            source_position[n][int'(m % HISTORY_BYTES)] = cycle * 80 + (here < 8 ? 80 - here : 0);
                    end
                    arrived[n] += count[n];
                end
                cycle++;
            end
            $fclose(file);
        end
        for (int n = 0; n < CLIENTS; n++)
            source_count[n] = 0;

        // timestamps of the frames on the line
        for (int n = 0; n < CLIENTS; n++) begin
            file = open_case($sformatf("client%0d_frames.txt", n));
            if (file == 0)
                continue;
            while ($fgets(line, file) > 0) begin
                longint    fields [7];
                bit [31:0] value;
                stamp_t    stamp;
                if (line.len() == 0 || line[0] == "#")
                    continue;
                if ($sscanf(line, "%d %d %d %d %d %d %d %h", fields[0], fields[1], fields[2], fields[3], fields[4],
                            fields[5], fields[6], value) != 8)
                    continue;
                stamp.frame = fields[0];
                stamp.bit_index = fields[2] - case_bits_base[n];
                stamp.value = value;
                stamp.good = value[31];
                stamp.entry_ps = 0.0;
                stamp_queue[n].push_back(stamp);
            end
            $fclose(file);
        end
    endfunction

    // The epoch falls on a reference edge at the recorded cycle.
    function automatic void prepare_vectors();
        read_case_header();
        read_case_data();
        replay_mode = 1'b1;
        epoch_ps = core_origin_ps + longint'(case_epoch_cycle * real'(core_period_ps));
        if ((epoch_ps - core_origin_ps) % 10 == 0)
            epoch_ps++;
        planned_epoch_edge = (epoch_ps - EPOCH_EDGE * TREF_PERIOD_PS - 20000) / TREF_PERIOD_PS;
        tref_origin_ps = epoch_ps - EPOCH_EDGE * TREF_PERIOD_PS - planned_epoch_edge * TREF_PERIOD_PS;
        planned_epoch_edge++;
        watchdog_cycles = case_cycles + 2000;
    endfunction

    task automatic test_vectors();
        real words_per_cycle;
        power_up();
        for (int n = 0; n < client_count; n++) begin
            words_per_cycle = CLIENT_RATE * (1.0 + case_ppm[n] * 1.0e-6) / 40.0 * case_period_ns * 1.0e-9;
            delay_ns[n] = longint'(DELAY_RESET);
            write_nominal(n, 32'(longint'(words_per_cycle * 4294967296.0)));
            write_client_control(n, 32'h3);
        end
        set_loose(4'hF, 40.0);
        wait_until_cycle(case_cycles - 2);
        for (int n = 0; n < client_count; n++) begin
            if (data_words[n] < 500)
                fail($sformatf("client %0d: only %0d client words from the recorded line", n, data_words[n]));
            note($sformatf("client %0d: %0d recorded bits checked, worst phase error %0.3f ns over %0d frames", n,
                           40 * data_words[n], phase_worst(n, 0, cycle_now()), phase_log[n].size()));
        end
        expect_register(REG_FRAME_OFFSET, 32'(case_offset), 32'h7F, "on the recorded line");
    endtask

    // ========================================================================
    // Delay margin
    // ========================================================================

    localparam longint MARGIN_NS = 521;
    localparam longint DELAY_MAX = 64'h7F_FFFF;

    // first cycle of each client's current frame in the far mapper
    longint frame_start_cycle [CLIENTS] = '{default: 0};
    longint frame_last        [CLIENTS] = '{default: 0};

    always @(posedge clk_core)
        for (int n = 0; n < CLIENTS; n++)
            if (u_far_mapper.odu1_frame[n] != frame_last[n]) begin
                frame_last[n] = u_far_mapper.odu1_frame[n];
                frame_start_cycle[n] = cycle_now();
            end

    function automatic bit short_expected(longint delay, longint transit);
        return delay < transit + MARGIN_NS;
    endfunction

    task automatic read_margin(int client, output bit status, output bit seen);
        bit [31:0] value;
        read_register(client_address(client, REG_STATUS), value);
        status = value[4];
        read_register(client_address(client, REG_STICKY), value);
        seen = value[7];
    endtask

    task automatic expect_margin(int client, bit status, bit seen, string what);
        bit status_read;
        bit seen_read;
        read_margin(client, status_read, seen_read);
        if (status_read != status || seen_read != seen)
            fail($sformatf("client %0d: delay_short %0d and delay_short_seen %0d %s, %0d and %0d expected",
                           client, status_read, seen_read, what, status, seen));
    endtask

    // Reads TRANSIT back to back until it changes. The change lies between
    // the acceptance of the last two reads.
    task automatic wait_transit_change(int client, longint timeout, output bit [31:0] transit, output longint change_cycle);
        axi_result_t result;
        bit [31:0]   first_value;
        longint      limit;
        longint      previous;
        u_axi.read(client_address(client, REG_TRANSIT), result);
        first_value = result.data;
        previous = result.accept_cycle;
        limit = cycle_now() + timeout;
        transit = first_value;
        change_cycle = -1;
        while (cycle_now() < limit) begin
            u_axi.read(client_address(client, REG_TRANSIT), result);
            if (result.data != first_value) begin
                transit = result.data;
                change_cycle = (previous + result.accept_cycle) / 2;
                return;
            end
            previous = result.accept_cycle;
        end
        fail($sformatf("client %0d: TRANSIT held %0d for %0d cycles", client, first_value, timeout));
    endtask

    // DELAY is written while the client runs, and STATUS is read a few
    // cycles later between two reads of TRANSIT that must agree. The client
    // keeps the DELAY of its placement, so its checker keeps the old value.
    // STATUS follows a DELAY write in the second core cycle, which is far
    // shorter than an AXI access, so only the settled value is checked.
    task automatic margin_case(int client, longint gap, bit absolute, bit seen, string what);
        bit [31:0] transit_first;
        bit [31:0] transit_second;
        bit [31:0] status;
        bit [31:0] sticky;
        longint    delay;
        read_register(client_address(client, REG_TRANSIT), transit_first);
        delay = absolute ? gap : longint'(transit_first[22:0]) + gap;
        write_register(client_address(client, REG_DELAY), 32'(delay));
        wait_cycles(6);
        read_register(client_address(client, REG_STATUS), status);
        read_register(client_address(client, REG_STICKY), sticky);
        read_register(client_address(client, REG_TRANSIT), transit_second);
        if (transit_second != transit_first) begin
            fail($sformatf("client %0d: TRANSIT moved from %0d to %0d during the check %s", client, transit_first, transit_second, what));
            return;
        end
        if (status[4] != short_expected(delay, longint'(transit_first[22:0])))
            fail($sformatf("client %0d: delay_short %0d with DELAY %0d and TRANSIT %0d (D - T = %0d) %s",
                           client, status[4], delay, transit_first[22:0], delay - longint'(transit_first[22:0]), what));
        if (sticky[7] != seen)
            fail($sformatf("client %0d: delay_short_seen %0d with DELAY %0d and TRANSIT %0d %s, %0d expected",
                           client, sticky[7], delay, transit_first[22:0], what, seen));
    endtask

    // The partition reports no transit before the first placement, so a
    // DELAY below 521 ns raises no warning until TRANSIT has a value.
    task automatic margin_first_start(int client);
        bit [31:0] status;
        bit [31:0] sticky;
        bit [31:0] transit;
        longint    limit;
        int        polls;
        polls = 0;
        limit = cycle_now() + 8 * FRAME_CYCLES;
        forever begin
            read_register(client_address(client, REG_STATUS), status);
            read_register(client_address(client, REG_STICKY), sticky);
            read_register(client_address(client, REG_TRANSIT), transit);
            if (transit != 0)
                break;
            polls++;
            if (status[4] || sticky[7])
                fail($sformatf("client %0d: delay_short %0d, delay_short_seen %0d before the first transit, DELAY %0d",
                               client, status[4], sticky[7], delay_ns[client]));
            if (cycle_now() > limit) begin
                fail($sformatf("client %0d: no transit measured after the start", client));
                return;
            end
            wait_cycles(300);
        end
        if (polls < 10)
            fail($sformatf("client %0d: only %0d reads before the first transit", client, polls));
        wait_cycles(4);
        expect_margin(client, 1'b1, 1'b1, "after the first transit");
        note($sformatf("client %0d: first transit %0d ns after %0d reads without it", client, transit[22:0], polls));
    endtask

    // the threshold on both sides, and the sticky bit's set and W1C clear
    task automatic margin_threshold(int client);
        bit [31:0] transit;
        longint    change;
        wait_transit_change(client, 2 * FRAME_CYCLES, transit, change);
        sticky_clear(client);
        margin_case(client, MARGIN_NS, 1'b0, 1'b0, "at D - T = 521");
        margin_case(client, MARGIN_NS - 1, 1'b0, 1'b1, "at D - T = 520");
        write_register(client_address(client, REG_STICKY), 32'hFFFF_FF7F);
        expect_margin(client, 1'b1, 1'b1, "after a STICKY write without bit 7");
        write_register(client_address(client, REG_STICKY), 32'hFFFF_FFFF, 4'hE);
        expect_margin(client, 1'b1, 1'b1, "after a STICKY write without byte lane 0");
        write_register(client_address(client, REG_STICKY), 32'h80);
        expect_margin(client, 1'b1, 1'b0, "after clearing bit 7 with the warning still up");
        margin_case(client, 0, 1'b0, 1'b0, "at D = T, with no new rise");
        margin_case(client, MARGIN_NS, 1'b0, 1'b0, "at D - T = 521 again");
        margin_case(client, -1, 1'b0, 1'b1, "at D one below T");
        margin_case(client, 8000, 1'b0, 1'b1, "at D - T = 8000, after the warning fell");
        write_register(client_address(client, REG_STICKY), 32'h80, 4'h1);
        expect_margin(client, 1'b0, 1'b0, "after clearing bit 7 through byte lane 0");
        margin_case(client, 0, 1'b1, 1'b1, "at D = 0");
        margin_case(client, DELAY_MAX, 1'b1, 1'b1, "at the largest DELAY");
        write_register(client_address(client, REG_DELAY), 32'(delay_ns[client]));
    endtask

    // Clearing enable drops the warning at once. The TRANSIT that the client
    // still shows after the restart is the one kept, so no warning comes
    // until the new placement reports another value. The write that clears
    // enable is sent aim cycles after the frame's start in the far mapper,
    // 8 cycles ahead of a clear that would meet the TRANSIT update. The
    // partition takes longer than that to stop, so its last TRANSIT reaches
    // the bank after the bank's enable has fallen. That TRANSIT is the one
    // kept, and it must not raise the sticky bit.
    task automatic margin_restart(int client, longint aim);
        axi_result_t result;
        bit [31:0] transit;
        bit [31:0] stale;
        bit [31:0] status;
        bit [31:0] sticky;
        bit [31:0] delay;
        longint    change;
        longint    limit;
        longint    frame;
        int        polls;

        // running with the warning up
        wait_transit_change(client, 2 * FRAME_CYCLES, transit, change);
        write_register(client_address(client, REG_DELAY), transit + 8000);
        write_register(client_address(client, REG_STICKY), 32'h80);
        delay = transit + 400;
        write_register(client_address(client, REG_DELAY), delay);
        delay_ns[client] = longint'(delay);
        wait_cycles(6);
        expect_margin(client, 1'b1, 1'b1, "with the client running at D - T = 400");
        write_register(client_address(client, REG_STICKY), 32'h80);

        // enable cleared just ahead of the next TRANSIT update
        frame = frame_last[client];
        while (frame_last[client] == frame)
            @(posedge clk_core);
        wait_until_cycle(frame_start_cycle[client] + aim - 2);
        client_settle[client] = 64'h7FFF_FFFF_FFFF;
        u_axi.write(client_address(client, REG_CONTROL), 32'h2, 4'hF, 0, result);
        client_enabled[client] = 1'b0;
        freq_fixed[client] = 1'b0;
        client_settle[client] = cycle_now() + 8;
        wait_cycles(6);
        expect_margin(client, 1'b0, 1'b0, "after enable was cleared");
        read_register(client_address(client, REG_TRANSIT), stale);
        if (stale == transit)
            fail($sformatf("client %0d: TRANSIT %0d did not change as enable was cleared %0d cycles into the frame, so the aim missed its update",
                           client, stale[22:0], result.accept_cycle - frame_start_cycle[client]));
        note($sformatf("client %0d: enable cleared %0d cycles into the frame, TRANSIT %0d before and %0d after",
                       client, result.accept_cycle - frame_start_cycle[client], transit[22:0], stale[22:0]));

        // restart on the kept TRANSIT
        wait_cycles(FRAME_CYCLES / 4);
        expect_register(client_address(client, REG_TRANSIT), stale, 32'hFFFF_FFFF, "of a stopped client");
        write_client_control(client, 32'h3);

        polls = 0;
        limit = cycle_now() + 8 * FRAME_CYCLES;
        forever begin
            read_register(client_address(client, REG_STATUS), status);
            read_register(client_address(client, REG_STICKY), sticky);
            read_register(client_address(client, REG_TRANSIT), transit);
            if (transit != stale)
                break;
            polls++;
            if (status[4] || sticky[7])
                fail($sformatf("client %0d: delay_short %0d, delay_short_seen %0d on the kept TRANSIT %0d after a restart",
                               client, status[4], sticky[7], stale));
            if (cycle_now() > limit) begin
                fail($sformatf("client %0d: TRANSIT still %0d long after a restart", client, stale));
                return;
            end
            wait_cycles(300);
        end
        if (polls < 10)
            fail($sformatf("client %0d: only %0d reads on the kept TRANSIT", client, polls));
        wait_cycles(4);
        read_register(client_address(client, REG_STATUS), status);
        read_register(client_address(client, REG_STICKY), sticky);
        if (status[4] != short_expected(longint'(delay), longint'(transit[22:0])) || sticky[7] != status[4])
            fail($sformatf("client %0d: delay_short %0d, delay_short_seen %0d after the first new TRANSIT %0d (kept %0d, DELAY %0d)",
                           client, status[4], sticky[7], transit[22:0], stale[22:0], delay));
        note($sformatf("client %0d: TRANSIT kept at %0d for %0d reads after a restart, then %0d",
                       client, stale[22:0], polls, transit[22:0]));
        write_register(client_address(client, REG_DELAY), 32'h0);
    endtask

    // Each trial steps the client's timestamps 200 ns early, so that the next
    // TRANSIT is about 200 ns longer and raises delay_short, and sends a
    // clearing write near that change. Writes well before it must leave the
    // bit set, writes well after it must clear it, and the outcome must step
    // once as the write moves later. Only a new TRANSIT can meet a clearing
    // write, because the slave carries one write at a time, so a DELAY or
    // CONTROL write always reaches the bank cycles apart from the clear. The
    // core cycle of the TRANSIT update has no port, so the cycle in which an
    // event and a clear meet, and the bit stays 1, cannot be told at the
    // ports from the cycles around it.
    localparam longint STEP_UNITS   = 3200;
    localparam longint STEP_ARM_NS  = 621;
    localparam int     SWEEP_SLACK  = 40;

    task automatic margin_sweep(int client, output longint update_cycle);
        int        probes [$];
        bit [31:0] transit;
        bit [31:0] value;
        longint    change;
        longint    update_offset;
        int        kept_last;
        int        cleared_first;

        probes = '{-200, 200, -60, 60, -20, 20, 0};

        // where in the frame TRANSIT changes
        wait_transit_change(client, 2 * FRAME_CYCLES, transit, change);
        update_offset = change - frame_start_cycle[client];
        wait_transit_change(client, 2 * FRAME_CYCLES, transit, change);
        update_offset = (update_offset + change - frame_start_cycle[client]) / 2;
        note($sformatf("client %0d: TRANSIT changes about %0d cycles into the far mapper's frame", client, update_offset));

        kept_last = -1000;
        cleared_first = 1000;
        for (int i = 0; i < probes.size() + 3; i++) begin
            axi_result_t result;
            bit [31:0]   transit_armed;
            longint      frame;
            longint      delay;
            longint      target;
            int          offset;
            int          probe;

            // fixed probes, then halving the gap between the outcomes
            if (i >= probes.size()) begin
                if (cleared_first - kept_last <= 2)
                    break;
                probe = (kept_last + cleared_first) / 2;
            end else
                probe = probes[i];

            // armed just below the warning for the next transit
            transit_armed = transit;
            frame = frame_last[client];
            u_far_mapper.stamp_step_units[client] -= STEP_UNITS;
            delay = longint'(transit[22:0]) + STEP_ARM_NS;
            write_register(client_address(client, REG_DELAY), 32'(delay));
            write_register(client_address(client, REG_STICKY), 32'h80);
            wait_cycles(6);
            expect_margin(client, 1'b0, 1'b0, "before a timestamp step");

            // the clearing write near the next change
            while (frame_last[client] == frame)
                @(posedge clk_core);
            target = frame_start_cycle[client] + update_offset + probe;
            wait_until_cycle(target - 2);
            u_axi.write(client_address(client, REG_STICKY), 32'h80, 4'hF, 0, result);
            offset = int'(result.accept_cycle - frame_start_cycle[client] - update_offset);

            transit = transit_armed;
            for (longint limit = cycle_now() + FRAME_CYCLES; transit == transit_armed && cycle_now() < limit; )
                read_register(client_address(client, REG_TRANSIT), transit);
            wait_cycles(4);
            read_register(client_address(client, REG_STATUS), value);
            if (!value[4] || !short_expected(delay, longint'(transit[22:0]))) begin
                fail($sformatf("client %0d: delay_short %0d after TRANSIT went from %0d to %0d with DELAY %0d",
                               client, value[4], transit_armed[22:0], transit[22:0], delay));
                continue;
            end
            read_register(client_address(client, REG_STICKY), value);
            note($sformatf("client %0d: clearing write %0d cycles from the new TRANSIT, delay_short_seen %0d", client, offset, value[7]));
            if (value[7] && offset > kept_last)
                kept_last = offset;
            if (!value[7] && offset < cleared_first)
                cleared_first = offset;
            if (offset < -SWEEP_SLACK - 60 && !value[7])
                fail($sformatf("client %0d: clearing write %0d cycles before the new TRANSIT, and no delay_short_seen", client, -offset));
            if (offset > SWEEP_SLACK + 60 && value[7])
                fail($sformatf("client %0d: clearing write %0d cycles after the new TRANSIT left delay_short_seen", client, offset));
        end
        if (kept_last > cleared_first + SWEEP_SLACK)
            fail($sformatf("client %0d: a clearing write at %0d cycles from the new TRANSIT kept delay_short_seen, one at %0d cleared it",
                           client, kept_last, cleared_first));
        note($sformatf("client %0d: delay_short_seen kept by clearing writes up to %0d cycles from the new TRANSIT, cleared from %0d",
                       client, kept_last, cleared_first));
        update_cycle = update_offset + longint'(kept_last);
    endtask

    task automatic margin_sweep_restart(int client);
        longint update_cycle;
        margin_sweep(client, update_cycle);
        margin_restart(client, update_cycle - 8);
    endtask

    // bits of each client before a reset
    bit margin_status [CLIENTS];
    bit margin_seen   [CLIENTS];

    task automatic record_margins();
        for (int n = 0; n < client_count; n++)
            read_margin(n, margin_status[n], margin_seen[n]);
    endtask

    task automatic expect_margins(string what);
        for (int n = 0; n < client_count; n++)
            expect_margin(n, margin_status[n], margin_seen[n], what);
    endtask

    // Each reset alone, with an access under way and the clients running.
    // The AXI and reference resets leave both bits, and the core reset
    // clears them. The kept transit that the core reset also clears cannot
    // be seen, because enable is 0 after the reset and the kept value then
    // follows TRANSIT.
    task automatic margin_resets();
        axi_result_t result;
        bit [31:0]   delay;
        bit [31:0]   transit;

        // a DELAY write that raises client 3's warning, cut by an AXI reset
        read_register(client_address(3, REG_TRANSIT), transit);
        write_register(client_address(3, REG_DELAY), transit + 8000);
        write_register(client_address(3, REG_STICKY), 32'h80);
        delay_ns[3] = longint'(transit) + 8000;
        record_margins();
        fork
            u_axi.write(client_address(3, REG_DELAY), transit - 1, 4'hF, random_range(0, 2), result);
            begin
                wait_cycles(random_range(2, 14));
                pulse_axi_reset(8);
            end
        join
        access_after_reset();
        read_register(client_address(3, REG_DELAY), delay);
        if (delay == transit - 1) begin
            margin_status[3] = 1'b1;
            margin_seen[3] = 1'b1;
        end else if (delay != delay_ns[3])
            fail($sformatf("client 3: DELAY %0d after an AXI reset in a write", delay));
        if (!result.aborted && delay != transit - 1)
            fail("client 3: a DELAY write answered before the AXI reset was lost");
        expect_margins("after an AXI reset");

        // reference reset during a read of STATUS
        record_margins();
        fork
            u_axi.read(client_address(0, REG_STATUS), result);
            pulse_tref_reset(8);
        join
        if (result.aborted || result.data[4] != margin_status[0])
            fail($sformatf("client 0: STATUS 0x%08h read across a reference reset", result.data));
        expect_margins("after a reference reset");
        wait_cycles(FRAME_CYCLES / 2);
        expect_margins("half a frame after a reference reset");

        // core reset during a clearing write
        fork
            u_axi.write(client_address(0, REG_STICKY), 32'h80, 4'hF, 0, result);
            begin
                wait_cycles(random_range(2, 10));
                pulse_core_reset(16);
            end
        join
        access_after_reset();
        for (int n = 0; n < client_count; n++)
            expect_margin(n, 1'b0, 1'b0, "after a core reset");
        check_reset_values("after a core reset");
    endtask

    task automatic test_margin();
        set_line(1.4, random_range(0, 79), -20.0, 30.0, 5.0, 12.0, -6.0, 2.0, 11.0, -9.0);
        power_up();
        expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after power-up");
        for (int n = 0; n < client_count; n++) begin
            expect_register(client_address(n, REG_STATUS), 32'h0, 32'hFFFF_FFF3, "after power-up");
            expect_register(client_address(n, REG_STICKY), 32'h0, 32'hFFFF_FFBF, "after power-up");
        end

        // clients 0 and 3 start with a DELAY below any transit
        set_gap(4'hD, 1'b1);
        set_loose(4'hD, 1.0e9);
        for (int n = 0; n < client_count; n += 3) begin
            write_delay(n, 500);
            write_nominal(n, true_frequency_word(n, nominal_error_ppm));
            write_client_control(n, 32'h3);
        end
        configure_client(1, matching_delay_ns());
        configure_client(2, matching_delay_ns());
        fork
            margin_first_start(0);
            margin_first_start(3);
        join
        wait_running(4'h2, "after start");
        for (int n = 1; n < 3; n++)
            expect_margin(n, 1'b0, 1'b0, "with DELAY far above TRANSIT");

        // Every bank goes through the threshold, the sweep and a restart.
        // Client 1 keeps its phase bound through the DELAY writes, since a
        // running client takes DELAY only at a placement.
        fork
            begin
                margin_threshold(1);
                margin_threshold(0);
                margin_threshold(3);
                set_gap(4'h2, 1'b1);
                set_loose(4'h2, 1.0e9);
                fork
                    margin_sweep_restart(0);
                    margin_sweep_restart(1);
                    margin_sweep_restart(3);
                join
            end
            begin
                margin_threshold(2);
                margin_sweep_restart(2);
            end
        join
        margin_resets();
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        real period_ns;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.47;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        progress = $test$plusargs("progress");
        print_phases = $test$plusargs("phases");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
        if (random_state == 0)
            random_state = 1;
        core_period_ps = longint'(period_ns * 1000.0);
        core_origin_ps = CORE_ORIGIN_PS;
        planned_epoch_edge = 60;
        epoch_ps = tref_origin_ps + (planned_epoch_edge - 1) * TREF_PERIOD_PS + EPOCH_EDGE * TREF_PERIOD_PS;
        stamp_valid_from_ps = -64'sd1 <<< 62;
        for (int n = 0; n < client_count; n++) begin
            nominal_freq[n] = NOMINAL_RESET;
            delay_ns[n] = longint'(DELAY_RESET);
            phase_loose_ns[n] = 1.0e9;
        end
        case (test_name)
            "workload": watchdog_cycles = 260000;
            "resets":   watchdog_cycles = 260000;
            "axi":      watchdog_cycles = 450000;
            "align":    watchdog_cycles = 340000;
            "justify":  watchdog_cycles = 260000;
            "holdover": watchdog_cycles = 300000;
            "tref":     watchdog_cycles = 320000;
            "tmr":      watchdog_cycles = 240000;
            "offset":   watchdog_cycles = 330000;
            "lowfill":  watchdog_cycles = 200000;
            "margin":   watchdog_cycles = 220000;
            default:    watchdog_cycles = 1000;
        endcase
        period_ps = core_period_ps;
        if (test_name == "vectors")
            prepare_vectors();
        fork
            run_core_clock();
            run_tref_clock();
        join_none
        note($sformatf("test %s, seed %0d, core period %0d ps", test_name, seed, period_ps));
        #1;
        -> test_begin;
        if (!(test_name inside {"workload", "resets", "axi", "align", "justify", "holdover", "tref", "tmr", "offset", "lowfill", "vectors",
                                  "margin"})) begin
            fail($sformatf("unknown test %s", test_name));
            finish();
        end
    end

    // Each run has its own process, which keeps every one of them small
    // enough for the compiler.
    event test_begin;

    function automatic void end_of_test();
        if (u_far_mapper.worst_client_margin_ps < 0.0 || u_far_mapper.worst_odu1_margin_ps < 0.0)
            fail("far mapper sent data before it existed");
        finish();
    endfunction

    initial begin
        @(test_begin);
        if (test_name == "workload") begin
            test_workload();
            end_of_test();
        end
    end

    initial begin
        @(test_begin);
        if (test_name == "resets") begin
            test_resets();
            end_of_test();
        end
    end

    initial begin
        @(test_begin);
        if (test_name == "axi") begin
            test_axi();
            end_of_test();
        end
    end

    initial begin
        @(test_begin);
        if (test_name == "align") begin
            test_align();
            end_of_test();
        end
    end

    initial begin
        @(test_begin);
        if (test_name == "justify") begin
            test_justify();
            end_of_test();
        end
    end

    initial begin
        @(test_begin);
        if (test_name == "holdover") begin
            test_holdover();
            end_of_test();
        end
    end

    initial begin
        @(test_begin);
        if (test_name == "tref") begin
            test_tref();
            end_of_test();
        end
    end

    initial begin
        @(test_begin);
        if (test_name == "tmr") begin
            test_tmr();
            end_of_test();
        end
    end

    initial begin
        @(test_begin);
        if (test_name == "offset") begin
            test_offset();
            end_of_test();
        end
    end

    initial begin
        @(test_begin);
        if (test_name == "lowfill") begin
            test_lowfill();
            end_of_test();
        end
    end

    initial begin
        @(test_begin);
        if (test_name == "margin") begin
            test_margin();
            end_of_test();
        end
    end

    initial begin
        @(test_begin);
        if (test_name == "vectors") begin
            test_vectors();
            end_of_test();
        end
    end

endmodule
