// ============================================================================
// buffer_monitor.sv
// Matches SRAM accesses to client bits for latency
// ============================================================================

module buffer_monitor (
    input  logic clk_core
);

    timeunit 1ps;
    timeprecision 1ps;

    import demapper_tb_pkg::*;

    localparam int MAX_INSTANCES = 64;
    localparam int WRITE_SPAN    = 512;
    localparam int READ_SPAN     = 8192;
    localparam int BACK_OFF      = 64;

    // next expected position of each macro's write and read data
    int     predicted_client [MAX_INSTANCES][2] = '{default: '{default: 0}};
    longint predicted_bit    [MAX_INSTANCES][2] = '{default: '{default: 0}};

    // After a failed search a macro's next pieces are not searched, since
    // garbage written during a loss of frame would otherwise stall the run.
    int     search_skip      [MAX_INSTANCES][2] = '{default: '{default: 0}};

    // pieces of one time step
    longint piece_time = 0;
    int     piece_client [$];
    longint piece_bit    [$];
    bit     piece_write  [$];

    initial begin
        piece_time = -1;
        for (int i = 0; i < MAX_INSTANCES; i++) begin
            predicted_client[i][0] = -1;
            predicted_client[i][1] = -1;
        end
    end

    // ========================================================================
    // One 32-bit piece to a client bit position
    // ========================================================================

    function automatic bit match_piece(sram_access_t entry, output int client, output longint first_bit);
        int span;
        client = predicted_client[entry.sram][entry.write];
        first_bit = predicted_bit[entry.sram][entry.write];
        if (client >= 0 && source_has(client, first_bit, 32) && source_word32(client, first_bit) == entry.data)
            return 1'b1;
        if (search_skip[entry.sram][entry.write] > 0) begin
            search_skip[entry.sram][entry.write]--;
            return 1'b0;
        end
        span = entry.write ? WRITE_SPAN : READ_SPAN;
        for (int n = 0; n < CLIENTS; n++) begin
            longint found;
            found = source_find(n, entry.data, span);
            if (found >= 0) begin
                client = n;
                first_bit = found;
                return 1'b1;
            end
        end
        search_skip[entry.sram][entry.write] = BACK_OFF;
        return 1'b0;
    endfunction

    // ========================================================================
    // Pieces of one edge to 128-bit words
    // ========================================================================

    function automatic bit has_piece(int client, longint first_bit, bit write);
        foreach (piece_bit[i])
            if (piece_client[i] == client && piece_bit[i] == first_bit && piece_write[i] == write)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void resolve_pieces();
        longint cycle;
        cycle = core_cycle_at(piece_time);
        foreach (piece_bit[i]) begin
            int     client;
            longint first_bit;
            bit     write;
            client = piece_client[i];
            first_bit = piece_bit[i];
            write = piece_write[i];
            if (has_piece(client, first_bit - 32, write))
                continue;
            if (!(has_piece(client, first_bit + 32, write) && has_piece(client, first_bit + 64, write)
                  && has_piece(client, first_bit + 96, write)))
                continue;
            if (write) begin
                longint last_bit;
                int     latency;
                last_bit = first_bit + 127;
                latency = int'(cycle - bit_cycle(client, last_bit));
                latency_in_count++;
                if (latency > latency_in_max)
                    latency_in_max = latency;
                if (line_offset > 0 && bit_lane(client, last_bit) >= line_offset) begin
                    latency_in_held++;
                    if (latency > latency_in_held_max)
                        latency_in_held_max = latency;
                end
                if (latency > 14) begin
                    latency_in_over++;
                    if (latency_in_over <= 3)
                        fail($sformatf("client %0d: buffer word of bits %0d.. written %0d cycles after its last bit", client, first_bit, latency));
                end
                if (latency < 0)
                    fail($sformatf("client %0d: buffer word of bits %0d.. written before its last bit arrived", client, first_bit));
            end else begin
                buffer_read_t entry;
                entry.first_bit = first_bit;
                entry.cycle = cycle;
                entry.measured = 1'b0;
                read_queue[client].push_back(entry);
            end
        end
        piece_client.delete();
        piece_bit.delete();
        piece_write.delete();
    endfunction

    // ========================================================================
    // Log of earlier time steps
    // ========================================================================

    always @(posedge clk_core) begin
        longint now;
        now = $time;
        while (sram_log.size() > 0 && sram_log[0].time_ps < now) begin
            sram_access_t entry;
            int     client;
            longint first_bit;
            entry = sram_log.pop_front();
            if (entry.time_ps != piece_time) begin
                if (piece_time >= 0)
                    resolve_pieces();
                piece_time = entry.time_ps;
            end
            if (entry.sram < MAX_INSTANCES && match_piece(entry, client, first_bit)) begin
                predicted_client[entry.sram][entry.write] = client;
                predicted_bit[entry.sram][entry.write] = first_bit + 128;
                piece_client.push_back(client);
                piece_bit.push_back(first_bit);
                piece_write.push_back(entry.write);
            end else if (entry.write) begin
                unmatched_writes++;
            end else begin
                unmatched_reads++;
            end
        end
        if (piece_time >= 0 && piece_time < now) begin
            resolve_pieces();
            piece_time = -1;
        end
    end

endmodule
