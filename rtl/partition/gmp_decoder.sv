// ============================================================================
// gmp_decoder.sv
// Cm and CnD decoding, sigma-delta data positions
// ============================================================================

module gmp_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] byte_data,
    input  logic [2:0]  byte_payload,
    input  logic        payload_start,
    input  logic        frame_start,
    input  logic        deliver,
    input  logic [7:0]  jc1,
    input  logic [7:0]  jc2,
    input  logic [7:0]  jc3,
    input  logic [7:0]  jc4,
    input  logic [7:0]  jc5,
    input  logic        jc_done,
    input  logic        cnd_done,
    output logic [23:0] data_bytes,
    output logic [1:0]  data_count,
    output logic        data_first,
    output logic        data_frame_start,
    output logic [13:0] cm,
    output logic [4:0]  cnd,
    output logic        crc_error
);

    localparam logic [16:0] PAYLOAD_BYTES = 17'd15232;

    // ------------------------------------------------------------------------
    // Justification control
    // ------------------------------------------------------------------------

    logic [7:0] cm_crc;
    logic [7:0] cnd_crc;

    crc8 #(
        .BYTES (2)
    ) u_cm_crc (
        .data ({jc1, jc2}),
        .crc  (cm_crc)
    );

    crc8 #(
        .BYTES (1)
    ) u_cnd_crc (
        .data (jc4),
        .crc  (cnd_crc)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cm        <= 14'd0;
            cnd       <= 5'd0;
            crc_error <= 1'b0;
        end else begin
            crc_error <= (jc_done && cm_crc != jc3) || (cnd_done && cnd_crc != jc5);
            if (jc_done && cm_crc == jc3) begin
                cm <= {jc1, jc2[7:2]};
            end
            if (cnd_done && cnd_crc == jc5) begin
                cnd <= jc4[4:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Steps and thresholds for the next frame and the present one
    // ------------------------------------------------------------------------

    // A Cm above the payload size marks every byte as data, which the
    // accumulator gives by clamping Cm to the payload size.
    logic [15:0]        cm_clamped;
    logic [15:0]        next_step [3];
    logic [15:0]        step [3];
    logic signed [16:0] next_threshold [3][3];
    logic signed [16:0] threshold [3][3];

    assign cm_clamped = (cm > 14'(PAYLOAD_BYTES)) ? 16'(PAYLOAD_BYTES) : {2'b00, cm};

    // The sum after r + 1 payload bytes, accumulator + (r + 1) * Cm, passes
    // the multiple q of 15232 when the accumulator reaches q * 15232 minus
    // the step, so the data decisions need compares against registers only.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int r = 0; r < 3; r++) begin
                next_step[r] <= 16'd0;
                step[r]      <= 16'd0;
                for (int q = 0; q < 3; q++) begin
                    next_threshold[r][q] <= 17'sd0;
                    threshold[r][q]      <= 17'sd0;
                end
            end
        end else begin
            next_step[0] <= cm_clamped;
            next_step[1] <= cm_clamped << 1;
            next_step[2] <= cm_clamped + (cm_clamped << 1);
            for (int r = 0; r < 3; r++) begin
                for (int q = 0; q < 3; q++) begin
                    next_threshold[r][q] <= $signed(17'((q + 1) * PAYLOAD_BYTES)) - $signed({1'b0, next_step[r]});
                end
            end
            if (payload_start) begin
                for (int r = 0; r < 3; r++) begin
                    step[r] <= next_step[r];
                    for (int q = 0; q < 3; q++) begin
                        threshold[r][q] <= next_threshold[r][q];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sigma-delta over the payload bytes of the cycle
    // ------------------------------------------------------------------------

    // Byte j is data when (j * Cm) mod 15232 < Cm, which is exactly when the
    // running sum crosses a multiple of 15232 at that byte.
    logic [13:0] accumulator;
    logic [1:0]  quotient [3];
    logic [2:0]  data_at_rank;
    logic [1:0]  rank [3];
    logic [1:0]  payload_total;

    always_comb begin
        for (int r = 0; r < 3; r++) begin
            quotient[r] = 2'd0;
            for (int q = 0; q < 3; q++) begin
                if (payload_start) begin
                    quotient[r] = quotient[r] + 2'(next_threshold[r][q] <= 17'sd0);
                end else begin
                    quotient[r] = quotient[r] + 2'($signed({3'b000, accumulator}) >= threshold[r][q]);
                end
            end
        end
    end

    assign data_at_rank[0] = quotient[0] != 2'd0;
    assign data_at_rank[1] = quotient[1] != quotient[0];
    assign data_at_rank[2] = quotient[2] != quotient[1];

    assign rank[0]       = 2'd0;
    assign rank[1]       = {1'b0, byte_payload[0]};
    assign rank[2]       = {1'b0, byte_payload[0]} + {1'b0, byte_payload[1]};
    assign payload_total = rank[2] + {1'b0, byte_payload[2]};

    // accumulator update
    logic [1:0]  last_rank;
    logic [16:0] base;
    logic [16:0] last_step;
    logic [16:0] last_multiple;

    assign last_rank     = payload_total - 2'd1;
    assign base          = payload_start ? 17'd0 : {3'b000, accumulator};
    assign last_step     = {1'b0, payload_start ? next_step[last_rank] : step[last_rank]};
    assign last_multiple = 17'(quotient[last_rank]) * PAYLOAD_BYTES;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accumulator <= 14'd0;
        end else if (payload_total != 2'd0) begin
            accumulator <= 14'(base + last_step - last_multiple);
        end
    end

    // ------------------------------------------------------------------------
    // Data bytes, packed to the left
    // ------------------------------------------------------------------------

    logic [2:0] is_data;
    logic       first_pending;
    logic       frame_open;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            is_data[k] = byte_payload[k] && deliver && data_at_rank[rank[k]];
        end
    end

    assign frame_open = payload_start || first_pending;

    always_ff @(posedge clk) begin
        case (is_data)
            3'b001:  data_bytes <= byte_data;
            3'b010:  data_bytes <= {byte_data[15:8], 16'd0};
            3'b011:  data_bytes <= {byte_data[23:8], 8'd0};
            3'b100:  data_bytes <= {byte_data[7:0], 16'd0};
            3'b101:  data_bytes <= {byte_data[23:16], byte_data[7:0], 8'd0};
            3'b110:  data_bytes <= {byte_data[15:0], 8'd0};
            default: data_bytes <= byte_data;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_count       <= 2'd0;
            data_first       <= 1'b0;
            data_frame_start <= 1'b0;
            first_pending    <= 1'b0;
        end else begin
            data_count       <= 2'(is_data[0]) + 2'(is_data[1]) + 2'(is_data[2]);
            data_first       <= frame_open && (|is_data);
            data_frame_start <= frame_start;
            first_pending    <= frame_open && !(|is_data);
        end
    end

endmodule
