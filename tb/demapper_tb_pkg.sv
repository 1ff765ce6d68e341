// ============================================================================
// demapper_tb_pkg.sv
// Shared state, records and helpers of the demapper testbench
// ============================================================================

package demapper_tb_pkg;

    timeunit 1ps;
    timeprecision 1ps;

    // ========================================================================
    // Line and client constants
    // ========================================================================

    localparam int    CLIENTS          = 4;
    localparam int    OTU2_COLUMNS     = 4080;
    localparam int    OTU2_BYTES       = 4 * OTU2_COLUMNS;
    localparam int    OTU2_WORDS       = 1632;
    localparam int    ODU1_COLUMNS     = 3824;
    localparam int    ODU1_BYTES       = 4 * ODU1_COLUMNS;
    localparam int    OPU1_PAYLOAD     = 15232;
    localparam real   CLIENT_RATE      = 2457.6e6;
    localparam real   ODU1_RATE        = 2488.32e6 * 239.0 / 238.0;
    localparam real   BIT_PERIOD_NS    = 1.0e9 / CLIENT_RATE;
    localparam longint TIME_MODULUS_PS = 64'd8388608000;
    localparam bit [39:0] REPLACEMENT  = 40'hAAAAAAAAAA;

    // Network time 0 is taken at the clk_tref edge that launches the
    // tref_sync pulse, so the count value held during the pulse cycle is the
    // captured count. A design that takes the next edge reads 8 ns late.
    localparam int    EPOCH_EDGE       = 0;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam bit [11:0] REG_ID           = 12'h000;
    localparam bit [11:0] REG_LINE_STATUS  = 12'h004;
    localparam bit [11:0] REG_LINE_STICKY  = 12'h008;
    localparam bit [11:0] REG_FRAME_OFFSET = 12'h00C;
    localparam bit [11:0] REG_FAS_ERRORS   = 12'h010;
    localparam bit [11:0] REG_NETWORK_TIME = 12'h014;
    localparam bit [11:0] REG_SCRATCH      = 12'h018;

    localparam bit [11:0] REG_CONTROL      = 12'h00;
    localparam bit [11:0] REG_DELAY        = 12'h04;
    localparam bit [11:0] REG_NOMINAL_FREQ = 12'h08;
    localparam bit [11:0] REG_LOOP_GAIN    = 12'h0C;
    localparam bit [11:0] REG_FILL_WINDOW  = 12'h10;
    localparam bit [11:0] REG_INJECT       = 12'h14;
    localparam bit [11:0] REG_STATUS       = 12'h18;
    localparam bit [11:0] REG_STICKY       = 12'h1C;
    localparam bit [11:0] REG_GMP          = 12'h20;
    localparam bit [11:0] REG_FILL         = 12'h24;
    localparam bit [11:0] REG_FREQ         = 12'h28;
    localparam bit [11:0] REG_PHASE_ERROR  = 12'h2C;
    localparam bit [11:0] REG_TRANSIT      = 12'h30;

    localparam bit [31:0] ID_VALUE         = 32'h444C0101;
    localparam bit [31:0] NOMINAL_RESET    = 32'h757EFA3D;
    localparam bit [31:0] DELAY_RESET      = 32'h0000C350;

    localparam bit [1:0] RESP_OKAY   = 2'b00;
    localparam bit [1:0] RESP_SLVERR = 2'b10;

    function automatic bit [11:0] client_address(int client, bit [11:0] offset);
        return 12'((client + 1) * 'h100) + offset;
    endfunction

    typedef struct {
        bit [1:0]  resp;
        bit [31:0] data;
        bit        aborted;
        longint    accept_cycle;
        longint    response_cycle;
        int        latency;
    } axi_result_t;

    // ========================================================================
    // Clocks and time
    // ========================================================================

    longint core_origin_ps = 0;
    longint core_period_ps = 0;
    longint epoch_ps = 0;
    longint stamp_valid_from_ps = 0;
    bit     stamp_blank = 0;

    function automatic longint core_cycle_at(longint time_ps);
        return (time_ps - core_origin_ps) / core_period_ps;
    endfunction

    function automatic longint core_cycle_now();
        return core_cycle_at($time);
    endfunction

    function automatic longint core_edge_ps(longint cycle);
        return core_origin_ps + cycle * core_period_ps;
    endfunction

    // network time in ps, modulo 2^27 units of 1/16 ns
    function automatic real network_ps(real time_ps);
        real offset;
        offset = time_ps - real'(epoch_ps);
        offset = offset - real'(TIME_MODULUS_PS) * $floor(offset / real'(TIME_MODULUS_PS));
        return offset;
    endfunction

    function automatic real wrap_ns(real value_ns);
        real modulus;
        modulus = real'(TIME_MODULUS_PS) / 1000.0;
        value_ns = value_ns - modulus * $floor(value_ns / modulus);
        if (value_ns >= modulus / 2.0)
            value_ns = value_ns - modulus;
        return value_ns;
    endfunction

    // ========================================================================
    // Failures
    // ========================================================================

    int    failures = 0;
    string failure_messages [$];

    // Messages are printed by the testbench's own process, so each call
    // site stays small.
    function automatic void fail(string message);
        failures++;
        failure_messages.push_back($sformatf("BENCH FAIL %0t ps: %s", $time, message));
    endfunction

    function automatic void note(string message);
        $display("[%0t ps] %s", $time, message);
    endfunction

    // ========================================================================
    // Random numbers
    // ========================================================================

    bit [31:0] random_state = 32'h1234_5678;

    function automatic bit [31:0] random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % 32'(high - low + 1));
    endfunction

    // ========================================================================
    // CRC-8 and PRBS
    // ========================================================================

    function automatic bit [7:0] crc8(bit [7:0] crc, bit [7:0] data);
        bit [7:0] value;
        value = crc ^ data;
        for (int i = 0; i < 8; i++)
            value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
        return value;
    endfunction

    // x^31 + x^28 + 1, eight steps, the new state above the byte
    function automatic bit [38:0] prbs31_step(bit [30:0] state);
        bit [7:0] value;
        bit       next;
        for (int i = 7; i >= 0; i--) begin
            next = state[30] ^ state[27];
            state = {state[29:0], next};
            value[i] = next;
        end
        return {state, value};
    endfunction

    // ========================================================================
    // Client source history
    // ========================================================================

    // Every client byte that the far mapper sends is kept with the stream
    // position of its first bit, so a bit can be traced to its otu_data cycle.
    localparam int HISTORY_BYTES = 65536;

    bit [7:0] source_byte     [CLIENTS][HISTORY_BYTES];
    longint   source_position [CLIENTS][HISTORY_BYTES];
    longint   source_count    [CLIENTS] = '{default: 0};
    longint   stream_origin_cycle = 0;
    int       line_offset = 0;

    function automatic bit source_has(int client, longint first_bit, int bits);
        longint first_byte;
        longint last_byte;
        first_byte = first_bit >>> 3;
        last_byte  = (first_bit + bits - 1) >>> 3;
        return first_bit >= 0 && last_byte < source_count[client]
            && first_byte > source_count[client] - HISTORY_BYTES + 8;
    endfunction

    // bits [first_bit, first_bit + 39], first bit in bit 39
    function automatic bit [39:0] source_word40(int client, longint first_bit);
        bit [55:0] window;
        longint    first_byte;
        first_byte = first_bit >>> 3;
        for (int i = 0; i < 7; i++)
            window = {window[47:0], source_byte[client][int'((first_byte + i) % HISTORY_BYTES)]};
        return 40'(window >> (16 - int'(first_bit & 7)));
    endfunction

    function automatic bit [31:0] source_word32(int client, longint first_bit);
        bit [39:0] word;
        word = source_word40(client, first_bit);
        return word[39:8];
    endfunction

    function automatic longint bit_cycle(int client, longint bit_index);
        longint position;
        position = source_position[client][int'((bit_index >>> 3) % HISTORY_BYTES)] + (bit_index & 7);
        return stream_origin_cycle + position / 80;
    endfunction

    function automatic int bit_lane(int client, longint bit_index);
        longint position;
        position = source_position[client][int'((bit_index >>> 3) % HISTORY_BYTES)] + (bit_index & 7);
        return int'(position % 80);
    endfunction

    longint source_searches = 0;

    // newest bits first, so a recent word is found quickly
    function automatic longint source_find(int client, bit [31:0] pattern, longint span_bytes);
        longint    newest;
        longint    oldest;
        bit [39:0] window;
        newest = source_count[client] - 5;
        oldest = source_count[client] - span_bytes;
        if (oldest < source_count[client] - HISTORY_BYTES + 8)
            oldest = source_count[client] - HISTORY_BYTES + 8;
        if (oldest < 0)
            oldest = 0;
        if (newest < oldest)
            return -1;
        source_searches++;
        for (int i = 0; i < 5; i++)
            window = {window[31:0], source_byte[client][int'((newest + i) % HISTORY_BYTES)]};
        for (longint byte_index = newest; byte_index >= oldest; byte_index--) begin
            if (byte_index != newest)
                window = {source_byte[client][int'(byte_index % HISTORY_BYTES)], window[39:8]};
            for (int shift = 0; shift < 8; shift++)
                if (window[39 - shift -: 32] == pattern)
                    return byte_index * 8 + shift;
        end
        return -1;
    endfunction

    // recorded line words, sent instead of the far mapper's own
    bit        replay_mode = 0;
    bit [79:0] replay_words [$];
    longint    replay_bytes [CLIENTS] = '{default: 0};

    // ========================================================================
    // Timestamps sent by the far mapper
    // ========================================================================

    typedef struct {
        longint   frame;
        longint   bit_index;
        bit [31:0] value;
        bit       good;
        real      entry_ps;
    } stamp_t;

    stamp_t stamp_queue [CLIENTS][$];

    // ========================================================================
    // Words on otu_data, for input_words_per_cycle
    // ========================================================================

    localparam int WORD_RING = 131072;

    longint word_first_bit [CLIENTS][WORD_RING];
    longint word_last_bit  [CLIENTS][WORD_RING];
    longint word_ring_cycle [WORD_RING];

    // ========================================================================
    // SRAM accesses
    // ========================================================================

    typedef struct {
        longint   time_ps;
        int       sram;
        int       address;
        bit [31:0] data;
        bit       write;
    } sram_access_t;

    sram_access_t sram_log[$];
    string        sram_names[$];
    int           sram_collisions = 0;
    bit           sram_collisions_fail = 1'b0;

    function automatic int sram_register(string name);
        sram_names.push_back(name);
        return sram_names.size() - 1;
    endfunction

    // called by the SRAM model, which may be read before this package
    function automatic void sram_record(longint time_ps, int sram, int address, bit [31:0] data, bit write);
        sram_access_t entry;
        entry.time_ps = time_ps;
        entry.sram    = sram;
        entry.address = address;
        entry.data    = data;
        entry.write   = write;
        sram_log.push_back(entry);
    endfunction

    // The SRAM pin registers have no reset, so from an arbitrary power-up
    // state both ports can address one word until the core reset reaches
    // them. A collision fails only once the core reset has first ended,
    // since the buffer holds no data before that.
    function automatic void sram_collision(int sram, int address);
        sram_collisions++;
        if (sram_collisions_fail)
            fail($sformatf("%s: read and write of word %0d in one cycle", sram_names[sram], address));
    endfunction

    // words read from the buffer, matched to client bits
    typedef struct {
        longint first_bit;
        longint cycle;
        bit     measured;
    } buffer_read_t;

    buffer_read_t read_queue [CLIENTS][$];

    int     latency_in_max = 0;
    int     latency_out_max = 0;
    longint latency_in_count = 0;
    longint latency_out_count = 0;
    longint latency_in_held = 0;
    int     latency_in_held_max = 0;
    longint latency_in_over = 0;
    longint latency_out_over = 0;
    longint unmatched_writes = 0;
    longint unmatched_reads = 0;

    // ========================================================================
    // Client checker state
    // ========================================================================

    bit     client_enabled   [CLIENTS] = '{default: 0};
    longint client_settle    [CLIENTS] = '{default: 0};
    bit     client_in_reset  [CLIENTS] = '{default: 0};
    bit     allow_gap        [CLIENTS] = '{default: 0};
    bit     phase_strict     [CLIENTS] = '{default: 0};
    real    phase_loose_ns   [CLIENTS] = '{default: 0};
    bit     nco_restart      [CLIENTS] = '{default: 0};
    longint nco_start_cycle  [CLIENTS] = '{default: 0};
    bit [31:0] nominal_freq  [CLIENTS] = '{default: 0};
    bit     freq_fixed       [CLIENTS] = '{default: 0};
    longint delay_ns         [CLIENTS] = '{default: 0};

    bit     aligned          [CLIENTS] = '{default: 0};
    longint next_bit         [CLIENTS] = '{default: 0};
    longint data_words       [CLIENTS] = '{default: 0};
    longint replacement_words [CLIENTS] = '{default: 0};
    longint discontinuities  [CLIENTS] = '{default: 0};
    longint data_errors      [CLIENTS] = '{default: 0};

    // runs of bits seen in order at the client port
    longint run_first        [CLIENTS][$];
    longint run_last         [CLIENTS][$];

    // runs of replacement words at the client port
    typedef struct {
        longint first_cycle;
        longint last_cycle;
        longint words;
    } replacement_run_t;

    replacement_run_t replacement_runs [CLIENTS][$];

    typedef struct {
        longint cycle;
        longint frame;
        real    error_ns;
        bit     strict;
    } phase_t;

    phase_t phase_log [CLIENTS][$];
    bit     print_phases = 0;

    // measurement window
    bit     window_open = 0;
    longint window_words     [CLIENTS] = '{default: 0};
    longint window_first     [CLIENTS] = '{default: 0};
    longint window_last      [CLIENTS] = '{default: 0};

endpackage
