// ============================================================================
// fas_search.sv
// FAS compare at all 80 offsets of the window
// ============================================================================

module fas_search (
    input  logic         clk,
    input  logic [159:0] window,
    input  logic [6:0]   offset,
    output logic         found,
    output logic [6:0]   found_offset,
    output logic         offset_match
);

    // Offset o puts the first FAS bit on window bit 159 - o. The F6 bytes
    // start at o, o + 8 and o + 16, the 28 bytes at o + 24 to o + 40.
    logic [95:0] byte_is_f6;
    logic [95:0] byte_is_28;
    logic [79:0] match;

    // byte compares
    always_ff @(posedge clk) begin
        for (int position = 0; position < 96; position++) begin
            byte_is_f6[position] <= (window[159 - position -: 8] == 8'hF6);
            byte_is_28[position] <= (window[135 - position -: 8] == 8'h28);
        end
    end

    // six bytes per offset
    always_ff @(posedge clk) begin
        for (int o = 0; o < 80; o++) begin
            match[o] <= byte_is_f6[o] & byte_is_f6[o + 8] & byte_is_f6[o + 16]
                      & byte_is_28[o] & byte_is_28[o + 8] & byte_is_28[o + 16];
        end
    end

    // first match, binary tree
    logic [127:0] match_padded;
    logic         node_any   [8][128];
    logic [6:0]   node_index [8][128];

    assign match_padded = {48'd0, match};

    always_comb begin
        for (int node = 0; node < 128; node++) begin
            node_any[0][node] = match_padded[node];
            node_index[0][node] = 7'd0;
        end
        for (int level = 1; level < 8; level++) begin
            for (int node = 0; node < 128; node++) begin
                if (node < (128 >> level)) begin
                    node_any[level][node] = node_any[level - 1][2 * node] | node_any[level - 1][2 * node + 1];
                    node_index[level][node] = node_any[level - 1][2 * node] ? node_index[level - 1][2 * node]
                                            : node_index[level - 1][2 * node + 1] | 7'(1 << (level - 1));
                end else begin
                    node_any[level][node] = 1'b0;
                    node_index[level][node] = 7'd0;
                end
            end
        end
    end

    assign found = node_any[7][0];
    assign found_offset = node_index[7][0];

    // locked offset
    assign offset_match = match[offset];

endmodule
