// ============================================================================
// crc8.sv
// CRC-8 over whole bytes, polynomial 0x07
// ============================================================================

module crc8 #(
    parameter int BYTES = 1
) (
    input  logic [8*BYTES-1:0] data,
    output logic [7:0]         crc
);

    // Bytes are taken first byte in the top bits, most significant bit first,
    // starting from 0 and without inversion.
    always_comb begin
        crc = 8'h00;
        for (int bit_index = 8 * BYTES - 1; bit_index >= 0; bit_index--) begin
            if (crc[7] ^ data[bit_index]) begin
                crc = {crc[6:0], 1'b0} ^ 8'h07;
            end else begin
                crc = {crc[6:0], 1'b0};
            end
        end
    end

endmodule
