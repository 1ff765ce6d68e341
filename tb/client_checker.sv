// ============================================================================
// client_checker.sv
// Client bit order, NCO pacing, phase and output latency
// ============================================================================

module client_checker (
    input  logic        clk_core,
    input  int          client,
    input  logic        client_valid,
    input  logic [39:0] client_data,
    input  logic [31:0] client_freq
);

    timeunit 1ps;
    timeprecision 1ps;

    import demapper_tb_pkg::*;

    localparam int CANDIDATES = 16;
    localparam int RING       = 16;

    // NCO copies, one for each possible start cycle after reset
    bit [31:0] accumulator [CANDIDATES] = '{default: 0};
    longint    wraps       [CANDIDATES] = '{default: 0};
    bit [3:0]  wrap_bits   [CANDIDATES] = '{default: 0};
    bit        alive       [CANDIDATES] = '{default: 0};
    longint    start_cycle [CANDIDATES] = '{default: 0};
    bit [31:0] freq_ring   [RING] = '{default: 0};
    int        chosen = 0;
    int        valids_seen = 0;
    bit        pacing_broken = 0;
    bit        enabled_before = 0;

    // client bits that left a second time, found by a search behind the
    // next bit due
    longint    repeated_bits = 0;

    bit        replacement_last = 0;

    // phase targets still ahead of the NCO
    typedef struct {
        longint target;
        longint frame;
        bit [31:0] stamp;
    } target_t;

    target_t   targets [$];

    initial begin
        chosen = -1;
        pacing_broken = 1'b1;
        for (int j = 0; j < CANDIDATES; j++)
            alive[j] = 1'b0;
    end

    // ========================================================================
    // Helpers
    // ========================================================================

    // NCO phase at the edge that ends a cycle, in 1/40 of a word times 2^32
    function automatic longint phase_end(int candidate, longint age);
        longint value;
        value = 40 * ((wraps[candidate] << 32) + longint'(accumulator[candidate]));
        for (longint d = 0; d < age; d++)
            value -= 40 * longint'(freq_ring[int'((core_cycle_now() - 1 - d) % RING)]);
        return value;
    endfunction

    function automatic void record_phase(longint crossing_cycle, longint phase_before, longint target, longint frame, bit [31:0] stamp);
        real    fraction;
        real    crossing_ps;
        real    error_ns;
        phase_t entry;
        fraction = real'(target - phase_before) / (40.0 * real'(freq_ring[int'(crossing_cycle % RING)]));
        crossing_ps = real'(core_edge_ps(crossing_cycle)) + fraction * real'(core_period_ps);
        error_ns = wrap_ns((network_ps(crossing_ps) - real'(stamp[26:0]) * 62.5) / 1000.0 - real'(delay_ns[client]));
        entry.cycle = crossing_cycle;
        entry.frame = frame;
        entry.error_ns = error_ns;
        entry.strict = phase_strict[client];
        phase_log[client].push_back(entry);
        if (print_phases)
            note($sformatf("client %0d: frame %0d phase error %0.3f ns", client, frame, error_ns));
        if (phase_strict[client] && (error_ns > 8.0 || error_ns < -8.0))
            fail($sformatf("client %0d: phase error %0.3f ns in frame %0d", client, error_ns, frame));
        else if (error_ns > phase_loose_ns[client] || error_ns < -phase_loose_ns[client])
            fail($sformatf("client %0d: phase error %0.3f ns in frame %0d, bound %0.1f", client, error_ns, frame, phase_loose_ns[client]));
    endfunction

    // find the crossing in the cycles already integrated, else keep it
    function automatic void place_target(target_t entry);
        longint now_cycle;
        now_cycle = core_cycle_now() - 1;
        if (phase_end(chosen, 0) < entry.target) begin
            targets.push_back(entry);
            return;
        end
        for (longint age = 0; age < RING - 1; age++) begin
            longint phase_start;
            phase_start = phase_end(chosen, age + 1);
            if (phase_start < entry.target) begin
                record_phase(now_cycle - age, phase_start, entry.target, entry.frame, entry.stamp);
                return;
            end
        end
        fail($sformatf("client %0d: timestamped bit of frame %0d left too long ago", client, entry.frame));
    endfunction

    function automatic void start_run(longint first_bit);
        run_first[client].push_back(first_bit);
        run_last[client].push_back(first_bit - 1);
    endfunction

    // After a failed search the next words are not searched, so a stretch
    // of garbage costs little.
    int search_skip = 0;

    function automatic longint find_word(bit [39:0] word);
        longint found;
        if (search_skip > 0) begin
            search_skip--;
            return -1;
        end
        found = source_find(client, word[39:8], 12288);
        if (found < 0)
            search_skip = 16;
        if (found >= 0 && source_has(client, found, 40) && source_word40(client, found) == word)
            return found;
        return -1;
    endfunction

    // Replacement bits that open the word ending a hold, 0 if the word is
    // not one. The rest of the word must be the next bits due.
    function automatic int held_bits(bit [39:0] word);
        bit [39:0] due;
        if (!source_has(client, next_bit[client], 40))
            return 0;
        due = source_word40(client, next_bit[client]);
        for (int held = 1; held < 40; held++) begin
            bit [79:0] padded;
            padded = {REPLACEMENT, due} >> held;
            if (padded[39:0] == word)
                return held;
        end
        return 0;
    endfunction

    // ========================================================================
    // One verified client word
    // ========================================================================

    function automatic void word_verified(longint cycle, longint wrap_index, bit in_order, int held = 0);
        longint first;
        longint last;
        first = next_bit[client];
        last = first + 39 - held;
        run_last[client][run_last[client].size() - 1] = last;

        // timestamped bit
        while (stamp_queue[client].size() > 0 && stamp_queue[client][0].bit_index < first)
            void'(stamp_queue[client].pop_front());
        if (stamp_queue[client].size() > 0 && stamp_queue[client][0].bit_index <= last) begin
            stamp_t stamp;
            stamp = stamp_queue[client].pop_front();
            if (stamp.good && chosen >= 0) begin
                target_t entry;
                entry.target = 40 * (wrap_index << 32) + ((stamp.bit_index - first + held) << 32);
                entry.frame = stamp.frame;
                entry.stamp = stamp.value;
                place_target(entry);
            end
        end

        // output latency of the buffer words in this client word
        // A word found by a search may follow skipped words that held the
        // buffer word's first bit, so its reads are marked and not measured.
        for (int i = read_queue[client].size() - 1; i >= 0; i--) begin
            buffer_read_t entry;
            entry = read_queue[client][i];
            if (entry.first_bit + 127 < first || cycle - entry.cycle > 400) begin
                read_queue[client].delete(i);
            end else if (entry.first_bit <= last && !entry.measured && !in_order) begin
                read_queue[client][i].measured = 1'b1;
            end else if (entry.first_bit <= last && !entry.measured) begin
                int latency;
                latency = int'(cycle - entry.cycle);
                read_queue[client][i].measured = 1'b1;
                latency_out_count++;
                if (latency > latency_out_max)
                    latency_out_max = latency;
                if (latency > 6) begin
                    latency_out_over++;
                    if (latency_out_over <= 3)
                        fail($sformatf("client %0d: buffer word of bits %0d.. reached the port %0d cycles after its read", client, entry.first_bit, latency));
                end
            end
        end

        next_bit[client] = last + 1;
        data_words[client]++;
    endfunction

    // ========================================================================
    // Each core edge samples the cycle before it
    // ========================================================================

    always @(posedge clk_core) begin
        longint cycle;
        bit     strict_pacing;
        bit     settled;
        int     alive_count;
        cycle = core_cycle_now() - 1;
        settled = cycle >= client_settle[client];

        // NCO copies
        if (nco_restart[client]) begin
            nco_restart[client] = 1'b0;
            for (int j = 0; j < CANDIDATES; j++) begin
                accumulator[j] = '0;
                wraps[j] = 0;
                wrap_bits[j] = '0;
                alive[j] = 1'b1;
                start_cycle[j] = nco_start_cycle[client] + j;
            end
            chosen = -1;
            valids_seen = 0;
            pacing_broken = 1'b0;
            aligned[client] = 1'b0;
            targets.delete();
        end
        freq_ring[int'(cycle % RING)] = client_freq;
        for (int j = 0; j < CANDIDATES; j++) begin
            bit carry;
            carry = 1'b0;
            if (alive[j] && cycle >= start_cycle[j])
                {carry, accumulator[j]} = {1'b0, accumulator[j]} + {1'b0, client_freq};
            wraps[j] += longint'(carry);
            wrap_bits[j] = {wrap_bits[j][2:0], carry};
        end

        // disabled or in reset
        if (enabled_before && !client_enabled[client])
            aligned[client] = 1'b0;
        enabled_before = client_enabled[client];
        if (!client_enabled[client] && settled) begin
            if (client_valid)
                fail($sformatf("client %0d: valid while disabled", client));
            if (client_data != '0)
                fail($sformatf("client %0d: data 0x%010h while disabled", client, client_data));
            if (client_freq != nominal_freq[client])
                fail($sformatf("client %0d: frequency word 0x%08h while disabled, NOMINAL_FREQ 0x%08h", client, client_freq, nominal_freq[client]));
        end
        if (freq_fixed[client] && settled && client_freq != nominal_freq[client])
            fail($sformatf("client %0d: frequency word 0x%08h with the loop off, NOMINAL_FREQ 0x%08h", client, client_freq, nominal_freq[client]));

        // valid two cycles after each wrap
        strict_pacing = client_enabled[client] && settled && !client_in_reset[client];
        alive_count = 0;
        if (!pacing_broken && !client_in_reset[client]) begin
            for (int j = 0; j < CANDIDATES; j++) begin
                if (alive[j] && client_valid && !wrap_bits[j][2])
                    alive[j] = 1'b0;
                if (alive[j] && strict_pacing && !client_valid && wrap_bits[j][2])
                    alive[j] = 1'b0;
                if (alive[j])
                    alive_count++;
            end
            if (alive_count == 0) begin
                fail($sformatf("client %0d: valid does not follow the NCO wraps of client%0d_freq", client, client));
                pacing_broken = 1'b1;
                chosen = -1;
            end
        end
        if (client_valid)
            valids_seen++;
        if (chosen >= 0 && !alive[chosen])
            chosen = -1;
        if (chosen < 0 && alive_count == 1 && valids_seen >= 16)
            for (int j = 0; j < CANDIDATES; j++)
                if (alive[j])
                    chosen = j;

        // phase targets reached in this cycle
        if (chosen >= 0) begin
            for (int i = targets.size() - 1; i >= 0; i--) begin
                if (phase_end(chosen, 0) >= targets[i].target) begin
                    record_phase(cycle, phase_end(chosen, 1), targets[i].target, targets[i].frame, targets[i].stamp);
                    targets.delete(i);
                end
            end
        end

        // client words
        if (client_valid && client_enabled[client]) begin
            longint wrap_index;
            bit     replacement_before;
            wrap_index = 0;
            replacement_before = replacement_last;
            replacement_last = client_data == REPLACEMENT;
            if (chosen >= 0)
                wrap_index = wraps[chosen] - longint'(wrap_bits[chosen][0]) - longint'(wrap_bits[chosen][1]);
            if (window_open) begin
                if (window_words[client] == 0)
                    window_first[client] = cycle;
                window_last[client] = cycle;
                window_words[client]++;
            end
            if (client_data == REPLACEMENT) begin
                replacement_words[client]++;
                if (replacement_before) begin
                    replacement_runs[client][replacement_runs[client].size() - 1].last_cycle = cycle;
                    replacement_runs[client][replacement_runs[client].size() - 1].words++;
                end else begin
                    replacement_run_t entry;
                    entry.first_cycle = cycle;
                    entry.last_cycle = cycle;
                    entry.words = 1;
                    replacement_runs[client].push_back(entry);
                end
                if (aligned[client] && !allow_gap[client])
                    fail($sformatf("client %0d: replacement word after bit %0d in steady state", client, next_bit[client]));
            end else if (aligned[client] && source_has(client, next_bit[client], 40)
                         && source_word40(client, next_bit[client]) == client_data) begin
                word_verified(cycle, wrap_index, 1'b1);
            end else if (aligned[client] && held_bits(client_data) > 0) begin
                word_verified(cycle, wrap_index, 1'b1, held_bits(client_data));
            end else begin
                longint found;
                found = find_word(client_data);
                if (aligned[client] && !allow_gap[client]) begin
                    data_errors[client]++;
                    fail($sformatf("client %0d: word 0x%010h where bits %0d.. were due (found at %0d)", client, client_data, next_bit[client], found));
                end
                if (found >= 0) begin
                    if (aligned[client])
                        discontinuities[client]++;
                    if (aligned[client] && found < next_bit[client])
                        repeated_bits += next_bit[client] - found;
                    aligned[client] = 1'b1;
                    next_bit[client] = found;
                    start_run(found);
                    word_verified(cycle, wrap_index, 1'b0);
                end else begin
                    if (!allow_gap[client]) begin
                        data_errors[client]++;
                        fail($sformatf("client %0d: word 0x%010h is not from the client source", client, client_data));
                    end
                    aligned[client] = 1'b0;
                end
            end
        end
    end

endmodule
