// ============================================================================
// network_time_reference.sv
// Reference cycle Gray count and epoch capture
// ============================================================================

module network_time_reference (
    input  logic        clk_tref,
    input  logic        rst_n,
    input  logic        tref_sync,
    output logic [19:0] gray_count,
    output logic [19:0] captured_count,
    output logic        epoch_toggle
);

    // Gray increment without decoding the count. With even parity bit 0
    // flips, otherwise the bit above the lowest one, and the top bit flips
    // itself when it is the lowest one (the wrap to zero).
    logic        parity;
    logic [19:0] lower_any;
    logic [19:0] lowest_one;
    logic [19:0] flip;
    logic [19:0] gray_next;

    assign parity = ^gray_count;

    always_comb begin
        for (int bit_index = 0; bit_index < 20; bit_index++) begin
            lower_any[bit_index] = |(gray_count & ((20'd1 << bit_index) - 20'd1));
        end
    end

    assign lowest_one = gray_count & ~lower_any;
    assign flip = {lowest_one[18:0], 1'b0} | {lowest_one[19], 19'd0};
    assign gray_next = parity ? (gray_count ^ flip) : (gray_count ^ 20'd1);

    // Time 0 is the edge that launches the tref_sync pulse, so the captured
    // value is the count held while the pulse is high.
    always_ff @(posedge clk_tref or negedge rst_n) begin
        if (!rst_n) begin
            gray_count <= 20'd0;
            captured_count <= 20'd0;
            epoch_toggle <= 1'b0;
        end else begin
            gray_count <= gray_next;
            if (tref_sync) begin
                captured_count <= gray_count;
                epoch_toggle <= !epoch_toggle;
            end
        end
    end

endmodule
