// ============================================================================
// amp_demux.sv
// Four ODTU12 tributary slots with AMP justification
// ============================================================================

module amp_demux (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [79:0]       descrambled_data,
    input  logic [1:0]        row,
    input  logic [8:0]        row_word,
    input  logic [1:0]        justified_slot,
    input  logic              njo_data,
    input  logic              pjo_stuff,
    output logic [3:0][23:0]  slot_data,
    output logic [3:0][1:0]   slot_count
);

    // Column c of the row is byte c - 1 - 10 w of row word w, so payload
    // column 17 + 4k + t lies at byte k with (2 w + k) mod 4 = t. Words 2 to
    // 381 are all payload, word 1 holds columns 15 to 20 and word 382
    // columns 3821 to 3830.
    logic [9:0][7:0] word_bytes;
    logic            payload_word;
    logic            opu_word;
    logic            last_word;
    logic            justification_row;

    always_comb begin
        for (int k = 0; k < 10; k++) begin
            word_bytes[k] = descrambled_data[79 - 8 * k -: 8];
        end
    end

    assign payload_word = (row_word >= 9'd2) && (row_word <= 9'd381);
    assign opu_word = (row_word == 9'd1);
    assign last_word = (row_word == 9'd382);
    assign justification_row = (row == 2'd3);

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        localparam int EVEN_BASE = slot;
        localparam int ODD_BASE  = (slot + 2) % 4;

        logic [23:0] data_next;
        logic [1:0]  count_next;
        logic        justified;

        assign justified = justification_row && (justified_slot == 2'(slot));

        always_comb begin
            data_next = 24'd0;
            count_next = 2'd0;
            if (payload_word && !row_word[0]) begin
                data_next[23:8] = {word_bytes[EVEN_BASE], word_bytes[EVEN_BASE + 4]};
                count_next = 2'd2;
                if (EVEN_BASE < 2) begin
                    data_next[7:0] = word_bytes[(EVEN_BASE + 8) % 10];
                    count_next = 2'd3;
                end
            end else if (payload_word) begin
                data_next[23:8] = {word_bytes[ODD_BASE], word_bytes[ODD_BASE + 4]};
                count_next = 2'd2;
                if (ODD_BASE < 2) begin
                    data_next[7:0] = word_bytes[(ODD_BASE + 8) % 10];
                    count_next = 2'd3;
                end
            end else if (opu_word && justified) begin
                // NJO in column 16 comes before the PJO in column 17 + slot
                case ({njo_data, pjo_stuff})
                    2'b10: begin
                        data_next[23:8] = {word_bytes[5], word_bytes[6 + slot]};
                        count_next = 2'd2;
                    end
                    2'b00: begin
                        data_next[23:16] = word_bytes[6 + slot];
                        count_next = 2'd1;
                    end
                    default: begin
                        count_next = 2'd0;
                    end
                endcase
            end else if (opu_word) begin
                data_next[23:16] = word_bytes[6 + slot];
                count_next = 2'd1;
            end else if (last_word) begin
                data_next[23:16] = word_bytes[slot];
                count_next = 2'd1;
            end
        end

        always_ff @(posedge clk) begin
            slot_data[slot] <= data_next;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_count[slot] <= 2'd0;
            end else begin
                slot_count[slot] <= count_next;
            end
        end
    end

endmodule
