--- a/tb/demapper_tb.sv
+++ b/tb/demapper_tb.sv
@@ -2683,6 +2683,473 @@
     endtask
 
     // ========================================================================
+    // Delay margin
+    // ========================================================================
+
+    localparam longint MARGIN_NS = 521;
+    localparam longint DELAY_MAX = 64'h7F_FFFF;
+
+    // first cycle of each client's current frame in the far mapper
+    longint frame_start_cycle [CLIENTS] = '{default: 0};
+    longint frame_last        [CLIENTS] = '{default: 0};
+
+    always @(posedge clk_core)
+        for (int n = 0; n < CLIENTS; n++)
+            if (u_far_mapper.odu1_frame[n] != frame_last[n]) begin
+                frame_last[n] = u_far_mapper.odu1_frame[n];
+                frame_start_cycle[n] = cycle_now();
+            end
+
+    function automatic bit short_expected(longint delay, longint transit);
+        return delay < transit + MARGIN_NS;
+    endfunction
+
+    task automatic read_margin(int client, output bit status, output bit seen);
+        bit [31:0] value;
+        read_register(client_address(client, REG_STATUS), value);
+        status = value[4];
+        read_register(client_address(client, REG_STICKY), value);
+        seen = value[7];
+    endtask
+
+    task automatic expect_margin(int client, bit status, bit seen, string what);
+        bit status_read;
+        bit seen_read;
+        read_margin(client, status_read, seen_read);
+        if (status_read != status || seen_read != seen)
+            fail($sformatf("client %0d: delay_short %0d and delay_short_seen %0d %s, %0d and %0d expected",
+                           client, status_read, seen_read, what, status, seen));
+    endtask
+
+    // Reads TRANSIT back to back until it changes. The change lies between
+    // the acceptance of the last two reads.
+    task automatic wait_transit_change(int client, longint timeout, output bit [31:0] transit, output longint change_cycle);
+        axi_result_t result;
+        bit [31:0]   first_value;
+        longint      limit;
+        longint      previous;
+        u_axi.read(client_address(client, REG_TRANSIT), result);
+        first_value = result.data;
+        previous = result.accept_cycle;
+        limit = cycle_now() + timeout;
+        transit = first_value;
+        change_cycle = -1;
+        while (cycle_now() < limit) begin
+            u_axi.read(client_address(client, REG_TRANSIT), result);
+            if (result.data != first_value) begin
+                transit = result.data;
+                change_cycle = (previous + result.accept_cycle) / 2;
+                return;
+            end
+            previous = result.accept_cycle;
+        end
+        fail($sformatf("client %0d: TRANSIT held %0d for %0d cycles", client, first_value, timeout));
+    endtask
+
+    // DELAY is written while the client runs, and STATUS is read a few
+    // cycles later between two reads of TRANSIT that must agree. The client
+    // keeps the DELAY of its placement, so its checker keeps the old value.
+    // STATUS follows a DELAY write in the second core cycle, which is far
+    // shorter than an AXI access, so only the settled value is checked.
+    task automatic margin_case(int client, longint gap, bit absolute, bit seen, string what);
+        bit [31:0] transit_first;
+        bit [31:0] transit_second;
+        bit [31:0] status;
+        bit [31:0] sticky;
+        longint    delay;
+        read_register(client_address(client, REG_TRANSIT), transit_first);
+        delay = absolute ? gap : longint'(transit_first[22:0]) + gap;
+        write_register(client_address(client, REG_DELAY), 32'(delay));
+        wait_cycles(6);
+        read_register(client_address(client, REG_STATUS), status);
+        read_register(client_address(client, REG_STICKY), sticky);
+        read_register(client_address(client, REG_TRANSIT), transit_second);
+        if (transit_second != transit_first) begin
+            fail($sformatf("client %0d: TRANSIT moved from %0d to %0d during the check %s", client, transit_first, transit_second, what));
+            return;
+        end
+        if (status[4] != short_expected(delay, longint'(transit_first[22:0])))
+            fail($sformatf("client %0d: delay_short %0d with DELAY %0d and TRANSIT %0d (D - T = %0d) %s",
+                           client, status[4], delay, transit_first[22:0], delay - longint'(transit_first[22:0]), what));
+        if (sticky[7] != seen)
+            fail($sformatf("client %0d: delay_short_seen %0d with DELAY %0d and TRANSIT %0d %s, %0d expected",
+                           client, sticky[7], delay, transit_first[22:0], what, seen));
+    endtask
+
+    // The partition reports no transit before the first placement, so a
+    // DELAY below 521 ns raises no warning until TRANSIT has a value.
+    task automatic margin_first_start(int client);
+        bit [31:0] status;
+        bit [31:0] sticky;
+        bit [31:0] transit;
+        longint    limit;
+        int        polls;
+        polls = 0;
+        limit = cycle_now() + 8 * FRAME_CYCLES;
+        forever begin
+            read_register(client_address(client, REG_STATUS), status);
+            read_register(client_address(client, REG_STICKY), sticky);
+            read_register(client_address(client, REG_TRANSIT), transit);
+            if (transit != 0)
+                break;
+            polls++;
+            if (status[4] || sticky[7])
+                fail($sformatf("client %0d: delay_short %0d, delay_short_seen %0d before the first transit, DELAY %0d",
+                               client, status[4], sticky[7], delay_ns[client]));
+            if (cycle_now() > limit) begin
+                fail($sformatf("client %0d: no transit measured after the start", client));
+                return;
+            end
+            wait_cycles(300);
+        end
+        if (polls < 10)
+            fail($sformatf("client %0d: only %0d reads before the first transit", client, polls));
+        wait_cycles(4);
+        expect_margin(client, 1'b1, 1'b1, "after the first transit");
+        note($sformatf("client %0d: first transit %0d ns after %0d reads without it", client, transit[22:0], polls));
+    endtask
+
+    // the threshold on both sides, and the sticky bit's set and W1C clear
+    task automatic margin_threshold(int client);
+        bit [31:0] transit;
+        longint    change;
+        wait_transit_change(client, 2 * FRAME_CYCLES, transit, change);
+        sticky_clear(client);
+        margin_case(client, MARGIN_NS, 1'b0, 1'b0, "at D - T = 521");
+        margin_case(client, MARGIN_NS - 1, 1'b0, 1'b1, "at D - T = 520");
+        write_register(client_address(client, REG_STICKY), 32'hFFFF_FF7F);
+        expect_margin(client, 1'b1, 1'b1, "after a STICKY write without bit 7");
+        write_register(client_address(client, REG_STICKY), 32'hFFFF_FFFF, 4'hE);
+        expect_margin(client, 1'b1, 1'b1, "after a STICKY write without byte lane 0");
+        write_register(client_address(client, REG_STICKY), 32'h80);
+        expect_margin(client, 1'b1, 1'b0, "after clearing bit 7 with the warning still up");
+        margin_case(client, 0, 1'b0, 1'b0, "at D = T, with no new rise");
+        margin_case(client, MARGIN_NS, 1'b0, 1'b0, "at D - T = 521 again");
+        margin_case(client, -1, 1'b0, 1'b1, "at D one below T");
+        margin_case(client, 8000, 1'b0, 1'b1, "at D - T = 8000, after the warning fell");
+        write_register(client_address(client, REG_STICKY), 32'h80, 4'h1);
+        expect_margin(client, 1'b0, 1'b0, "after clearing bit 7 through byte lane 0");
+        margin_case(client, 0, 1'b1, 1'b1, "at D = 0");
+        margin_case(client, DELAY_MAX, 1'b1, 1'b1, "at the largest DELAY");
+        write_register(client_address(client, REG_DELAY), 32'(delay_ns[client]));
+    endtask
+
+    // Clearing enable drops the warning at once. The TRANSIT that the client
+    // still shows after the restart is the one kept, so no warning comes
+    // until the new placement reports another value. The write that clears
+    // enable is sent aim cycles after the frame's start in the far mapper,
+    // 8 cycles ahead of a clear that would meet the TRANSIT update. The
+    // partition takes longer than that to stop, so its last TRANSIT reaches
+    // the bank after the bank's enable has fallen. That TRANSIT is the one
+    // kept, and it must not raise the sticky bit.
+    task automatic margin_restart(int client, longint aim);
+        axi_result_t result;
+        bit [31:0] transit;
+        bit [31:0] stale;
+        bit [31:0] status;
+        bit [31:0] sticky;
+        bit [31:0] delay;
+        longint    change;
+        longint    limit;
+        longint    frame;
+        int        polls;
+
+        // running with the warning up
+        wait_transit_change(client, 2 * FRAME_CYCLES, transit, change);
+        write_register(client_address(client, REG_DELAY), transit + 8000);
+        write_register(client_address(client, REG_STICKY), 32'h80);
+        delay = transit + 400;
+        write_register(client_address(client, REG_DELAY), delay);
+        delay_ns[client] = longint'(delay);
+        wait_cycles(6);
+        expect_margin(client, 1'b1, 1'b1, "with the client running at D - T = 400");
+        write_register(client_address(client, REG_STICKY), 32'h80);
+
+        // enable cleared just ahead of the next TRANSIT update
+        frame = frame_last[client];
+        while (frame_last[client] == frame)
+            @(posedge clk_core);
+        wait_until_cycle(frame_start_cycle[client] + aim - 2);
+        client_settle[client] = 64'h7FFF_FFFF_FFFF;
+        u_axi.write(client_address(client, REG_CONTROL), 32'h2, 4'hF, 0, result);
+        client_enabled[client] = 1'b0;
+        freq_fixed[client] = 1'b0;
+        client_settle[client] = cycle_now() + 8;
+        wait_cycles(6);
+        expect_margin(client, 1'b0, 1'b0, "after enable was cleared");
+        read_register(client_address(client, REG_TRANSIT), stale);
+        if (stale == transit)
+            fail($sformatf("client %0d: TRANSIT %0d did not change as enable was cleared %0d cycles into the frame, so the aim missed its update",
+                           client, stale[22:0], result.accept_cycle - frame_start_cycle[client]));
+        note($sformatf("client %0d: enable cleared %0d cycles into the frame, TRANSIT %0d before and %0d after",
+                       client, result.accept_cycle - frame_start_cycle[client], transit[22:0], stale[22:0]));
+
+        // restart on the kept TRANSIT
+        wait_cycles(FRAME_CYCLES / 4);
+        expect_register(client_address(client, REG_TRANSIT), stale, 32'hFFFF_FFFF, "of a stopped client");
+        write_client_control(client, 32'h3);
+
+        polls = 0;
+        limit = cycle_now() + 8 * FRAME_CYCLES;
+        forever begin
+            read_register(client_address(client, REG_STATUS), status);
+            read_register(client_address(client, REG_STICKY), sticky);
+            read_register(client_address(client, REG_TRANSIT), transit);
+            if (transit != stale)
+                break;
+            polls++;
+            if (status[4] || sticky[7])
+                fail($sformatf("client %0d: delay_short %0d, delay_short_seen %0d on the kept TRANSIT %0d after a restart",
+                               client, status[4], sticky[7], stale));
+            if (cycle_now() > limit) begin
+                fail($sformatf("client %0d: TRANSIT still %0d long after a restart", client, stale));
+                return;
+            end
+            wait_cycles(300);
+        end
+        if (polls < 10)
+            fail($sformatf("client %0d: only %0d reads on the kept TRANSIT", client, polls));
+        wait_cycles(4);
+        read_register(client_address(client, REG_STATUS), status);
+        read_register(client_address(client, REG_STICKY), sticky);
+        if (status[4] != short_expected(longint'(delay), longint'(transit[22:0])) || sticky[7] != status[4])
+            fail($sformatf("client %0d: delay_short %0d, delay_short_seen %0d after the first new TRANSIT %0d (kept %0d, DELAY %0d)",
+                           client, status[4], sticky[7], transit[22:0], stale[22:0], delay));
+        note($sformatf("client %0d: TRANSIT kept at %0d for %0d reads after a restart, then %0d",
+                       client, stale[22:0], polls, transit[22:0]));
+        write_register(client_address(client, REG_DELAY), 32'h0);
+    endtask
+
+    // Each trial steps the client's timestamps 200 ns early, so that the next
+    // TRANSIT is about 200 ns longer and raises delay_short, and sends a
+    // clearing write near that change. Writes well before it must leave the
+    // bit set, writes well after it must clear it, and the outcome must step
+    // once as the write moves later. Only a new TRANSIT can meet a clearing
+    // write, because the slave carries one write at a time, so a DELAY or
+    // CONTROL write always reaches the bank cycles apart from the clear. The
+    // core cycle of the TRANSIT update has no port, so the cycle in which an
+    // event and a clear meet, and the bit stays 1, cannot be told at the
+    // ports from the cycles around it.
+    localparam longint STEP_UNITS   = 3200;
+    localparam longint STEP_ARM_NS  = 621;
+    localparam int     SWEEP_SLACK  = 40;
+
+    task automatic margin_sweep(int client, output longint update_cycle);
+        int        probes [$];
+        bit [31:0] transit;
+        bit [31:0] value;
+        longint    change;
+        longint    update_offset;
+        int        kept_last;
+        int        cleared_first;
+
+        probes = '{-200, 200, -60, 60, -20, 20, 0};
+
+        // where in the frame TRANSIT changes
+        wait_transit_change(client, 2 * FRAME_CYCLES, transit, change);
+        update_offset = change - frame_start_cycle[client];
+        wait_transit_change(client, 2 * FRAME_CYCLES, transit, change);
+        update_offset = (update_offset + change - frame_start_cycle[client]) / 2;
+        note($sformatf("client %0d: TRANSIT changes about %0d cycles into the far mapper's frame", client, update_offset));
+
+        kept_last = -1000;
+        cleared_first = 1000;
+        for (int i = 0; i < probes.size() + 3; i++) begin
+            axi_result_t result;
+            bit [31:0]   transit_armed;
+            longint      frame;
+            longint      delay;
+            longint      target;
+            int          offset;
+            int          probe;
+
+            // fixed probes, then halving the gap between the outcomes
+            if (i >= probes.size()) begin
+                if (cleared_first - kept_last <= 2)
+                    break;
+                probe = (kept_last + cleared_first) / 2;
+            end else
+                probe = probes[i];
+
+            // armed just below the warning for the next transit
+            transit_armed = transit;
+            frame = frame_last[client];
+            u_far_mapper.stamp_step_units[client] -= STEP_UNITS;
+            delay = longint'(transit[22:0]) + STEP_ARM_NS;
+            write_register(client_address(client, REG_DELAY), 32'(delay));
+            write_register(client_address(client, REG_STICKY), 32'h80);
+            wait_cycles(6);
+            expect_margin(client, 1'b0, 1'b0, "before a timestamp step");
+
+            // the clearing write near the next change
+            while (frame_last[client] == frame)
+                @(posedge clk_core);
+            target = frame_start_cycle[client] + update_offset + probe;
+            wait_until_cycle(target - 2);
+            u_axi.write(client_address(client, REG_STICKY), 32'h80, 4'hF, 0, result);
+            offset = int'(result.accept_cycle - frame_start_cycle[client] - update_offset);
+
+            transit = transit_armed;
+            for (longint limit = cycle_now() + FRAME_CYCLES; transit == transit_armed && cycle_now() < limit; )
+                read_register(client_address(client, REG_TRANSIT), transit);
+            wait_cycles(4);
+            read_register(client_address(client, REG_STATUS), value);
+            if (!value[4] || !short_expected(delay, longint'(transit[22:0]))) begin
+                fail($sformatf("client %0d: delay_short %0d after TRANSIT went from %0d to %0d with DELAY %0d",
+                               client, value[4], transit_armed[22:0], transit[22:0], delay));
+                continue;
+            end
+            read_register(client_address(client, REG_STICKY), value);
+            note($sformatf("client %0d: clearing write %0d cycles from the new TRANSIT, delay_short_seen %0d", client, offset, value[7]));
+            if (value[7] && offset > kept_last)
+                kept_last = offset;
+            if (!value[7] && offset < cleared_first)
+                cleared_first = offset;
+            if (offset < -SWEEP_SLACK - 60 && !value[7])
+                fail($sformatf("client %0d: clearing write %0d cycles before the new TRANSIT, and no delay_short_seen", client, -offset));
+            if (offset > SWEEP_SLACK + 60 && value[7])
+                fail($sformatf("client %0d: clearing write %0d cycles after the new TRANSIT left delay_short_seen", client, offset));
+        end
+        if (kept_last > cleared_first + SWEEP_SLACK)
+            fail($sformatf("client %0d: a clearing write at %0d cycles from the new TRANSIT kept delay_short_seen, one at %0d cleared it",
+                           client, kept_last, cleared_first));
+        note($sformatf("client %0d: delay_short_seen kept by clearing writes up to %0d cycles from the new TRANSIT, cleared from %0d",
+                       client, kept_last, cleared_first));
+        update_cycle = update_offset + longint'(kept_last);
+    endtask
+
+    task automatic margin_sweep_restart(int client);
+        longint update_cycle;
+        margin_sweep(client, update_cycle);
+        margin_restart(client, update_cycle - 8);
+    endtask
+
+    // bits of each client before a reset
+    bit margin_status [CLIENTS];
+    bit margin_seen   [CLIENTS];
+
+    task automatic record_margins();
+        for (int n = 0; n < client_count; n++)
+            read_margin(n, margin_status[n], margin_seen[n]);
+    endtask
+
+    task automatic expect_margins(string what);
+        for (int n = 0; n < client_count; n++)
+            expect_margin(n, margin_status[n], margin_seen[n], what);
+    endtask
+
+    // Each reset alone, with an access under way and the clients running.
+    // The AXI and reference resets leave both bits, and the core reset
+    // clears them. The kept transit that the core reset also clears cannot
+    // be seen, because enable is 0 after the reset and the kept value then
+    // follows TRANSIT.
+    task automatic margin_resets();
+        axi_result_t result;
+        bit [31:0]   delay;
+        bit [31:0]   transit;
+
+        // a DELAY write that raises client 3's warning, cut by an AXI reset
+        read_register(client_address(3, REG_TRANSIT), transit);
+        write_register(client_address(3, REG_DELAY), transit + 8000);
+        write_register(client_address(3, REG_STICKY), 32'h80);
+        delay_ns[3] = longint'(transit) + 8000;
+        record_margins();
+        fork
+            u_axi.write(client_address(3, REG_DELAY), transit - 1, 4'hF, random_range(0, 2), result);
+            begin
+                wait_cycles(random_range(2, 14));
+                pulse_axi_reset(8);
+            end
+        join
+        access_after_reset();
+        read_register(client_address(3, REG_DELAY), delay);
+        if (delay == transit - 1) begin
+            margin_status[3] = 1'b1;
+            margin_seen[3] = 1'b1;
+        end else if (delay != delay_ns[3])
+            fail($sformatf("client 3: DELAY %0d after an AXI reset in a write", delay));
+        if (!result.aborted && delay != transit - 1)
+            fail("client 3: a DELAY write answered before the AXI reset was lost");
+        expect_margins("after an AXI reset");
+
+        // reference reset during a read of STATUS
+        record_margins();
+        fork
+            u_axi.read(client_address(0, REG_STATUS), result);
+            pulse_tref_reset(8);
+        join
+        if (result.aborted || result.data[4] != margin_status[0])
+            fail($sformatf("client 0: STATUS 0x%08h read across a reference reset", result.data));
+        expect_margins("after a reference reset");
+        wait_cycles(FRAME_CYCLES / 2);
+        expect_margins("half a frame after a reference reset");
+
+        // core reset during a clearing write
+        fork
+            u_axi.write(client_address(0, REG_STICKY), 32'h80, 4'hF, 0, result);
+            begin
+                wait_cycles(random_range(2, 10));
+                pulse_core_reset(16);
+            end
+        join
+        access_after_reset();
+        for (int n = 0; n < client_count; n++)
+            expect_margin(n, 1'b0, 1'b0, "after a core reset");
+        check_reset_values("after a core reset");
+    endtask
+
+    task automatic test_margin();
+        set_line(1.4, random_range(0, 79), -20.0, 30.0, 5.0, 12.0, -6.0, 2.0, 11.0, -9.0);
+        power_up();
+        expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after power-up");
+        for (int n = 0; n < client_count; n++) begin
+            expect_register(client_address(n, REG_STATUS), 32'h0, 32'hFFFF_FFF3, "after power-up");
+            expect_register(client_address(n, REG_STICKY), 32'h0, 32'hFFFF_FFBF, "after power-up");
+        end
+
+        // clients 0 and 3 start with a DELAY below any transit
+        set_gap(4'hD, 1'b1);
+        set_loose(4'hD, 1.0e9);
+        for (int n = 0; n < client_count; n += 3) begin
+            write_delay(n, 500);
+            write_nominal(n, true_frequency_word(n, nominal_error_ppm));
+            write_client_control(n, 32'h3);
+        end
+        configure_client(1, matching_delay_ns());
+        configure_client(2, matching_delay_ns());
+        fork
+            margin_first_start(0);
+            margin_first_start(3);
+        join
+        wait_running(4'h2, "after start");
+        for (int n = 1; n < 3; n++)
+            expect_margin(n, 1'b0, 1'b0, "with DELAY far above TRANSIT");
+
+        // Every bank goes through the threshold, the sweep and a restart.
+        // Client 1 keeps its phase bound through the DELAY writes, since a
+        // running client takes DELAY only at a placement.
+        fork
+            begin
+                margin_threshold(1);
+                margin_threshold(0);
+                margin_threshold(3);
+                set_gap(4'h2, 1'b1);
+                set_loose(4'h2, 1.0e9);
+                fork
+                    margin_sweep_restart(0);
+                    margin_sweep_restart(1);
+                    margin_sweep_restart(3);
+                join
+            end
+            begin
+                margin_threshold(2);
+                margin_sweep_restart(2);
+            end
+        join
+        margin_resets();
+    endtask
+
+    // ========================================================================
     // Main
     // ========================================================================
 
@@ -2720,6 +3187,7 @@
             "tmr":      watchdog_cycles = 240000;
             "offset":   watchdog_cycles = 330000;
             "lowfill":  watchdog_cycles = 200000;
+            "margin":   watchdog_cycles = 220000;
             default:    watchdog_cycles = 1000;
         endcase
         period_ps = core_period_ps;
@@ -2732,7 +3200,8 @@
         note($sformatf("test %s, seed %0d, core period %0d ps", test_name, seed, period_ps));
         #1;
         -> test_begin;
-        if (!(test_name inside {"workload", "resets", "axi", "align", "justify", "holdover", "tref", "tmr", "offset", "lowfill", "vectors"})) begin
+        if (!(test_name inside {"workload", "resets", "axi", "align", "justify", "holdover", "tref", "tmr", "offset", "lowfill", "vectors",
+                                  "margin"})) begin
             fail($sformatf("unknown test %s", test_name));
             finish();
         end
@@ -2827,6 +3296,14 @@
             end_of_test();
         end
     end
+
+    initial begin
+        @(test_begin);
+        if (test_name == "margin") begin
+            test_margin();
+            end_of_test();
+        end
+    end
 
     initial begin
         @(test_begin);
--- a/tb/demapper_tb_pkg.sv
+++ b/tb/demapper_tb_pkg.sv
@@ -56,7 +56,7 @@
     localparam bit [11:0] REG_PHASE_ERROR  = 12'h2C;
     localparam bit [11:0] REG_TRANSIT      = 12'h30;
 
-    localparam bit [31:0] ID_VALUE         = 32'h444C0100;
+    localparam bit [31:0] ID_VALUE         = 32'h444C0101;
     localparam bit [31:0] NOMINAL_RESET    = 32'h757EFA3D;
     localparam bit [31:0] DELAY_RESET      = 32'h0000C350;
 
