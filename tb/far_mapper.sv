// ============================================================================
// far_mapper.sv
// Far-end CPRI, GMP, AMP and OTU2 mapper model
// ============================================================================

module far_mapper (
    input  logic        clk_core,
    output logic [79:0] otu_data
);

    timeunit 1ps;
    timeprecision 1ps;

    import demapper_tb_pkg::*;

    // ========================================================================
    // Configuration, set by the test before the first edge
    // ========================================================================

    real    client_ppm [CLIENTS] = '{default: 0};
    real    odu1_ppm   [CLIENTS] = '{default: 0};
    real    link_delay_ps = 0.0;
    int     start_offset = 0;

    // ========================================================================
    // Faults, each counted down as it is applied
    // ========================================================================

    int     insert_bits = 0;
    int     otu_fas_errors = 0;
    int     mfas_errors = 0;
    int     odu1_fas_errors [CLIENTS] = '{default: 0};
    int     stamp_absent    [CLIENTS] = '{default: 0};
    int     stamp_crc       [CLIENTS] = '{default: 0};
    int     jc3_errors      [CLIENTS] = '{default: 0};
    int     jc_minority     [CLIENTS] = '{default: 0};
    int     jc_ten          [CLIENTS] = '{default: 0};

    // per-frame ODU1 FAS errors, a standing timestamp offset in 1/16 ns,
    // and a Cm sent once in place of the computed one
    bit     odu1_fas_sequence [CLIENTS][$];
    longint stamp_step_units  [CLIENTS] = '{default: 0};
    int     cm_forced         [CLIENTS] = '{default: 0};

    // A line outage of K frames (K at least 2). The next K + 3 frames carry an
    // errored FAS, so the demapper delivers none of frames 5 to K + 4, and
    // those carry no ODU1 byte. Before frame 6 the line moves by the given
    // bits, and frame K + 5, the first delivered, justifies with a data NJO.
    int     outage_frames = 0;
    int     outage_shift_bits = 0;

    // ========================================================================
    // Records for the tests
    // ========================================================================

    longint fault_cycle = 0;
    longint otu_frames = 0;
    longint odu1_frames     [CLIENTS] = '{default: 0};
    longint jc_count        [CLIENTS][4] = '{default: '{default: 0}};
    int     cm_sent         [CLIENTS][$];
    int     cnd_sent        [CLIENTS][$];
    real    worst_client_margin_ps = 0.0;
    real    worst_odu1_margin_ps = 0.0;

    // ========================================================================
    // Model state
    // ========================================================================

    bit [7:0]   scrambler [OTU2_BYTES];
    bit [79:0]  building = 0;
    int         building_bits = 0;
    bit [79:0]  ready_words [$];
    longint     stream_bits = 0;
    bit         started = 0;

    int         otu_byte = 0;
    bit [7:0]   mfas = 0;
    bit [7:0]   mfas_sent = 0;
    int         justified_slot = 0;
    bit [1:0]   justification = 0;
    bit [1:0]   jc_sent [3] = '{default: 0};
    int         plain_frames = 0;
    int         minority_row = 0;
    bit         otu_fas_bad = 0;
    int         outage_index = 0;
    bit         slots_idle = 0;

    int         odu1_byte   [CLIENTS] = '{default: 0};
    longint     odu1_frame  [CLIENTS] = '{default: 0};
    longint     odu1_index  [CLIENTS] = '{default: 0};
    real        odu1_origin_ps [CLIENTS] = '{default: 0};
    real        odu1_byte_ps   [CLIENTS] = '{default: 0};
    bit [7:0]   odu1_mfas   [CLIENTS] = '{default: 0};
    bit         odu1_fas_bad [CLIENTS] = '{default: 0};
    int         cm_now      [CLIENTS] = '{default: 0};
    int         payload_sum [CLIENTS] = '{default: 0};
    bit [7:0]   jc_byte     [CLIENTS][5] = '{default: '{default: 0}};
    bit [7:0]   stamp_byte  [CLIENTS][5] = '{default: '{default: 0}};

    bit [30:0]  prbs        [CLIENTS] = '{default: 0};
    longint     client_bits [CLIENTS] = '{default: 0};
    real        client_origin_ps [CLIENTS] = '{default: 0};
    real        client_bit_ps    [CLIENTS] = '{default: 0};
    real        bits_per_frame   [CLIENTS] = '{default: 0};
    real        amp_phase   [CLIENTS] = '{default: 0};
    real        amp_per_multiframe [CLIENTS] = '{default: 0};

    localparam bit [7:0] FAS [6] = '{8'hF6, 8'hF6, 8'hF6, 8'h28, 8'h28, 8'h28};

    // ========================================================================
    // Scrambler sequence of one frame
    // ========================================================================

    initial begin
        bit [15:0] state;
        state = 16'hFFFF;
        for (int i = 0; i < OTU2_BYTES; i++) begin
            bit [7:0] value;
            value = 8'h00;
            if (i >= 6) begin
                for (int b = 7; b >= 0; b--) begin
                    value[b] = state[15];
                    state = {state[14:0], state[15] ^ state[11] ^ state[2] ^ state[0]};
                end
            end
            scrambler[i] = value;
        end
    end

    // ========================================================================
    // Stream assembly
    // ========================================================================

    function automatic real far_time_ps(longint position);
        return real'(core_edge_ps(stream_origin_cycle + position / 80)) - link_delay_ps;
    endfunction

    function automatic void append_bits(bit [63:0] value, int count);
        stream_bits += count;
        while (count > 0) begin
            int take;
            bit [63:0] part;
            take = 80 - building_bits;
            if (take > count)
                take = count;
            part = (value >> (count - take)) & ((64'd1 << take) - 1);
            if (take == 8)
                building[79 - building_bits -: 8] = part[7:0];
            else
                building |= 80'(part) << (80 - building_bits - take);
            building_bits += take;
            count -= take;
            if (building_bits == 80) begin
                ready_words.push_back(building);
                building = '0;
                building_bits = 0;
            end
        end
    endfunction

    function automatic void note_word_bits(int client, longint position, longint first_bit, int count);
        longint cycle;
        int     slot;
        cycle = stream_origin_cycle + position / 80;
        slot = int'(cycle % WORD_RING);
        if (word_ring_cycle[slot] != cycle) begin
            word_ring_cycle[slot] = cycle;
            for (int n = 0; n < CLIENTS; n++) begin
                word_first_bit[n][slot] = -1;
                word_last_bit[n][slot] = -1;
            end
        end
        if (word_first_bit[client][slot] < 0)
            word_first_bit[client][slot] = first_bit;
        word_last_bit[client][slot] = first_bit + count - 1;
    endfunction

    // A client byte is traced to its stream position, and both it and its
    // ODU1 byte must exist at the far end before the word that carries them.
    function automatic void place_client_byte(int client, longint client_byte, longint odu1_byte_index, longint position);
        real    sent_ps;
        real    margin;
        int     first_part;
        source_position[client][int'(client_byte % HISTORY_BYTES)] = position;
        sent_ps = far_time_ps(position + 7);
        margin = sent_ps - (client_origin_ps[client] + real'(client_byte * 8 + 7) * client_bit_ps[client]);
        if (margin < worst_client_margin_ps)
            worst_client_margin_ps = margin;
        if (margin < 0.0)
            fail($sformatf("far mapper: client %0d byte %0d sent before it arrived", client, client_byte));
        margin = sent_ps - (odu1_origin_ps[client] + real'(odu1_byte_index) * odu1_byte_ps[client]);
        if (margin < worst_odu1_margin_ps)
            worst_odu1_margin_ps = margin;
        if (margin < 0.0)
            fail($sformatf("far mapper: ODU1 %0d byte %0d sent before it existed", client, odu1_byte_index));
        first_part = 80 - int'(position % 80);
        if (first_part >= 8) begin
            note_word_bits(client, position, client_byte * 8, 8);
        end else begin
            note_word_bits(client, position, client_byte * 8, first_part);
            note_word_bits(client, position + first_part, client_byte * 8 + first_part, 8 - first_part);
        end
    endfunction

    // ========================================================================
    // Client source
    // ========================================================================

    function automatic bit [7:0] client_next(int client, output longint client_byte);
        bit [7:0] value;
        {prbs[client], value} = prbs31_step(prbs[client]);
        client_byte = source_count[client];
        source_byte[client][int'(client_byte % HISTORY_BYTES)] = value;
        source_count[client]++;
        client_bits[client] += 8;
        return value;
    endfunction

    // ========================================================================
    // ODU1 frame with GMP and timestamp
    // ========================================================================

    function automatic void odu1_frame_start(int client);
        longint frame;
        real    due;
        real    after;
        int     cm_next;
        int     cnd_next;
        real    entry_ps;
        longint units;
        bit [31:0] value;
        bit [7:0]  check;
        stamp_t    stamp;

        odu1_frame[client]++;
        odu1_frames[client]++;
        frame = odu1_frame[client];
        odu1_mfas[client] = odu1_mfas[client] + 8'd1;
        if (odu1_fas_sequence[client].size() > 0) begin
            odu1_fas_bad[client] = odu1_fas_sequence[client].pop_front();
        end else begin
            odu1_fas_bad[client] = odu1_fas_errors[client] > 0;
            if (odu1_fas_errors[client] > 0)
                odu1_fas_errors[client]--;
        end

        // justification counts of the next frame
        due = real'(frame + 2) * bits_per_frame[client];
        after = real'(client_bits[client] + 8 * cm_now[client]);
        cm_next = int'($floor((due - after) / 8.0));
        if (jc3_errors[client] > 0)
            cm_next = cm_now[client];
        if (cm_forced[client] > 0) begin
            cm_next = cm_forced[client];
            cm_forced[client] = 0;
        end
        cnd_next = int'($floor(due - after - 8.0 * real'(cm_next)));
        if (cnd_next < 0)
            cnd_next = 0;
        if (cnd_next > 31)
            cnd_next = 31;
        jc_byte[client][0] = 8'(cm_next >> 6);
        jc_byte[client][1] = {6'(cm_next), 2'b00};
        jc_byte[client][2] = crc8(crc8(8'h00, jc_byte[client][0]), jc_byte[client][1]);
        jc_byte[client][3] = {3'b000, 5'(cnd_next)};
        jc_byte[client][4] = crc8(8'h00, jc_byte[client][3]);
        if (jc3_errors[client] > 0) begin
            jc_byte[client][2] ^= 8'h21;
            jc3_errors[client]--;
        end else begin
            cm_sent[client].push_back(cm_next);
            cnd_sent[client].push_back(cnd_next);
            if (cm_sent[client].size() > 8) begin
                void'(cm_sent[client].pop_front());
                void'(cnd_sent[client].pop_front());
            end
        end

        // timestamp of the first client bit of this frame
        entry_ps = client_origin_ps[client] + real'(client_bits[client]) * client_bit_ps[client];
        units = longint'($floor(network_ps(entry_ps) / 62.5)) % (64'd1 << 27);
        value = {1'b1, 4'b0000, 27'(units + stamp_step_units[client])};
        if (stamp_blank || entry_ps < real'(stamp_valid_from_ps) || stamp_absent[client] > 0)
            value = 32'h0;
        check = 8'h00;
        for (int i = 0; i < 4; i++) begin
            stamp_byte[client][i] = value[31 - 8 * i -: 8];
            check = crc8(check, stamp_byte[client][i]);
        end
        stamp_byte[client][4] = check;
        stamp.frame = frame;
        stamp.bit_index = client_bits[client];
        stamp.value = value;
        stamp.good = value[31];
        stamp.entry_ps = entry_ps;
        if (stamp_absent[client] > 0)
            stamp_absent[client]--;
        if (stamp_crc[client] > 0) begin
            stamp_byte[client][4] ^= 8'h81;
            stamp.good = 1'b0;
            stamp_crc[client]--;
        end
        stamp_queue[client].push_back(stamp);

        payload_sum[client] = 0;
        // cm_now becomes the count for this frame at its first payload byte
    endfunction

    function automatic bit [7:0] odu1_next(int client, output longint client_byte);
        int       row;
        int       column;
        bit [7:0] value;
        client_byte = -1;
        if (odu1_byte[client] == 0) begin
            if (odu1_frame[client] >= 0)
                cm_now[client] = int'({jc_byte[client][0], jc_byte[client][1][7:2]});
            odu1_frame_start(client);
        end
        row = odu1_byte[client] / ODU1_COLUMNS;
        column = odu1_byte[client] % ODU1_COLUMNS;
        value = 8'(random32());
        if (odu1_frame[client] < 0) begin
            value = 8'h00;
        end else if (row == 0 && column < 6) begin
            value = FAS[column];
            if (odu1_fas_bad[client] && (column == 2 || column == 3))
                value = value ^ 8'h44;
        end else if (row == 0 && column == 6) begin
            value = odu1_mfas[client];
        end else if (row == 2 && column >= 9 && column <= 13) begin
            value = stamp_byte[client][column - 9];
        end else if (column == 15 && row < 3) begin
            value = jc_byte[client][row];
        end else if (column == 14 && row < 2) begin
            value = jc_byte[client][3 + row];
        end else if (column >= 16) begin
            payload_sum[client] += cm_now[client];
            while (payload_sum[client] >= OPU1_PAYLOAD)
                payload_sum[client] -= OPU1_PAYLOAD;
            if (payload_sum[client] < cm_now[client])
                value = client_next(client, client_byte);
        end
        odu1_byte[client]++;
        if (odu1_byte[client] == ODU1_BYTES)
            odu1_byte[client] = 0;
        odu1_index[client]++;
        return value;
    endfunction

    // ========================================================================
    // OTU2 frame with AMP
    // ========================================================================

    function automatic void otu_frame_start();
        bit [1:0] decision;
        bit       outage_fas_bad;
        bit       resume;

        // outage
        outage_fas_bad = 1'b0;
        resume = 1'b0;
        slots_idle = 1'b0;
        if (outage_frames > 0) begin
            outage_index++;
            if (outage_index == 6) begin
                while (outage_shift_bits > 0) begin
                    int take;
                    take = outage_shift_bits > 32 ? 32 : outage_shift_bits;
                    append_bits(64'(random32()), take);
                    outage_shift_bits -= take;
                end
            end
            outage_fas_bad = outage_index <= outage_frames + 3;
            slots_idle = outage_index >= 5 && outage_index <= outage_frames + 4;
            resume = outage_index == outage_frames + 5;
            if (resume) begin
                outage_frames = 0;
                outage_index = 0;
            end
        end

        if (insert_bits > 0) begin
            append_bits(64'(random32()) << 32 | 64'(random32()), insert_bits > 64 ? 64 : insert_bits);
            if (insert_bits > 64)
                append_bits(64'(random32()), insert_bits - 64);
            insert_bits = 0;
        end
        line_offset = int'(stream_bits % 80);
        otu_frames++;
        otu_fas_bad = otu_fas_errors > 0 || outage_fas_bad;
        if (otu_fas_errors > 0)
            otu_fas_errors--;
        mfas = mfas + 8'd1;
        mfas_sent = mfas;
        if (mfas_errors > 0) begin
            mfas_sent = mfas ^ 8'h5A;
            mfas_errors--;
            plain_frames = 2;
        end
        justified_slot = int'(mfas % 4);
        decision = 2'b00;
        if (!slots_idle) begin
            amp_phase[justified_slot] += amp_per_multiframe[justified_slot] - real'(OPU1_PAYLOAD);
            if (resume) begin
                decision = 2'b01;
                amp_phase[justified_slot] -= 1.0;
            end else if (plain_frames > 0) begin
                plain_frames--;
            end else if (amp_phase[justified_slot] > 0.5) begin
                decision = 2'b01;
                amp_phase[justified_slot] -= 1.0;
            end else if (amp_phase[justified_slot] < -0.5) begin
                decision = 2'b11;
                amp_phase[justified_slot] += 1.0;
            end
        end
        justification = decision;
        jc_sent = '{decision, decision, decision};
        if (jc_ten[justified_slot] > 0 && decision == 2'b00) begin
            jc_sent = '{2'b10, 2'b10, 2'b10};
            jc_ten[justified_slot]--;
            jc_count[justified_slot][2]++;
        end else if (jc_minority[justified_slot] > 0) begin
            // each of the three rows in turn carries the minority value
            jc_sent[minority_row] = decision ^ 2'b01;
            minority_row = (minority_row + 1) % 3;
            jc_minority[justified_slot]--;
        end
        case (decision)
            2'b00:   jc_count[justified_slot][0]++;
            2'b01:   jc_count[justified_slot][1]++;
            default: jc_count[justified_slot][3]++;
        endcase
    endfunction

    function automatic void produce_byte();
        int       row;
        int       column;
        int       client;
        bit [7:0] value;
        longint   client_byte;
        longint   odu1_byte_index;
        longint   position;

        if (otu_byte == 0)
            otu_frame_start();
        row = otu_byte / OTU2_COLUMNS;
        column = otu_byte % OTU2_COLUMNS;
        client = -1;
        client_byte = -1;
        value = 8'(random32());

        if (row == 0 && column < 6) begin
            value = FAS[column];
            if (otu_fas_bad && (column == 2 || column == 3)) begin
                value ^= 8'h10;
                fault_cycle = stream_origin_cycle + stream_bits / 80;
            end
        end else if (row == 0 && column == 6) begin
            value = mfas_sent;
            if (mfas_sent != mfas)
                fault_cycle = stream_origin_cycle + stream_bits / 80;
        end else if (column == 15 && row < 3) begin
            value = {value[7:2], jc_sent[row]};
        end else if (slots_idle && column >= 15 && column < 3824) begin
            // filler in place of the tributary slots
        end else if (column == 15 && row == 3) begin
            if (justification == 2'b01) begin
                client = justified_slot;
                odu1_byte_index = odu1_index[client];
                value = odu1_next(client, client_byte);
            end
        end else if (column >= 16 && column < 3824) begin
            client = (column - 16) % 4;
            if (row == 3 && column == 16 + justified_slot && justification == 2'b11) begin
                client = -1;
            end else begin
                odu1_byte_index = odu1_index[client];
                value = odu1_next(client, client_byte);
            end
        end

        if (otu_byte >= 6)
            value ^= scrambler[otu_byte];
        position = stream_bits;
        append_bits(64'(value), 8);
        if (client_byte >= 0)
            place_client_byte(client, client_byte, odu1_byte_index, position);

        otu_byte++;
        if (otu_byte == OTU2_BYTES)
            otu_byte = 0;
    endfunction

    // ========================================================================
    // Start
    // ========================================================================

    function automatic void start(longint cycle);
        real period_s;
        real start_ps;
        stream_origin_cycle = cycle;
        stream_bits = 0;
        building = '0;
        building_bits = 0;
        otu_byte = 0;
        mfas = 8'(random32());
        plain_frames = 0;
        worst_client_margin_ps = 1.0e12;
        worst_odu1_margin_ps = 1.0e12;
        start_ps = real'(core_edge_ps(cycle)) - link_delay_ps;
        period_s = real'(core_period_ps) * 1.0e-12;
        if (start_offset > 0)
            append_bits(64'(random32()), start_offset);
        for (int n = 0; n < CLIENTS; n++) begin
            real odu1_rate;
            real client_rate;
            int  first_byte;
            odu1_rate = ODU1_RATE * (1.0 + odu1_ppm[n] * 1.0e-6);
            client_rate = CLIENT_RATE * (1.0 + client_ppm[n] * 1.0e-6);
            odu1_byte_ps[n] = 8.0e12 / odu1_rate;
            client_bit_ps[n] = 1.0e12 / client_rate;
            bits_per_frame[n] = client_rate * real'(ODU1_BYTES) * 8.0 / odu1_rate;
            amp_per_multiframe[n] = 4.0 * real'(OTU2_WORDS) * period_s * odu1_rate / 8.0;
            amp_phase[n] = 0.0;
            first_byte = random_range(1, ODU1_BYTES - 1);
            odu1_byte[n] = first_byte;
            odu1_frame[n] = -1;
            odu1_index[n] = 0;
            odu1_mfas[n] = 8'(random32());
            odu1_origin_ps[n] = start_ps - 1.0e6;
            client_origin_ps[n] = odu1_origin_ps[n] + real'(ODU1_BYTES - first_byte) * odu1_byte_ps[n] - 1.0e6;
            cm_now[n] = int'($floor(bits_per_frame[n] / 8.0));
            jc_byte[n][0] = 8'(cm_now[n] >> 6);
            jc_byte[n][1] = {6'(cm_now[n]), 2'b00};
            client_bits[n] = 0;
            source_count[n] = 0;
            prbs[n] = 31'(random32()) | 31'd1;
        end
        started = 1'b1;
    endfunction

    function automatic real client_period_ps(int client);
        return client_bit_ps[client];
    endfunction

    function automatic real client_entry_ps(int client, longint bit_index);
        return client_origin_ps[client] + real'(bit_index) * client_bit_ps[client];
    endfunction

    // ========================================================================
    // One word per core cycle
    // ========================================================================

    always @(posedge clk_core) begin
        if (replay_mode) begin
            if (!started) begin
                stream_origin_cycle = core_cycle_now();
                started = 1'b1;
            end
            otu_data <= replay_words.size() > 0 ? replay_words.pop_front() : '0;
            // recorded client bytes count as sent once they are on the line
            for (int n = 0; n < CLIENTS; n++)
                while (source_count[n] < replay_bytes[n]
                       && source_position[n][int'(source_count[n] % HISTORY_BYTES)] / 80 + stream_origin_cycle <= core_cycle_now())
                    source_count[n]++;
        end else begin
            if (!started)
                start(core_cycle_now());
            while (ready_words.size() == 0)
                produce_byte();
            otu_data <= ready_words.pop_front();
        end
    end

endmodule
