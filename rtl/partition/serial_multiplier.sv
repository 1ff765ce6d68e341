// ============================================================================
// serial_multiplier.sv
// Signed operand times a constant, two cycles a bit
// ============================================================================

module serial_multiplier #(
    parameter int                        WIDTH          = 16,
    parameter int                        CONSTANT_WIDTH = 16,
    parameter logic [CONSTANT_WIDTH-1:0] CONSTANT       = '0
) (
    input  logic                                   clk,
    input  logic                                   rst_n,
    input  logic                                   start,
    input  logic signed [WIDTH-1:0]                operand,
    output logic signed [WIDTH+CONSTANT_WIDTH-1:0] product,
    output logic                                   done
);

    localparam int INDEX_WIDTH = $clog2(CONSTANT_WIDTH);
    localparam int LOW_WIDTH   = (WIDTH + 1) / 2;
    localparam int HIGH_WIDTH  = WIDTH + 1 - LOW_WIDTH;

    logic [WIDTH-1:0]          held;
    logic [CONSTANT_WIDTH-1:0] multiplier;
    logic [INDEX_WIDTH-1:0]    bit_index;
    logic                      busy;
    logic                      high_half;
    logic [WIDTH:0]            upper;
    logic [WIDTH:0]            addend;
    logic [LOW_WIDTH:0]        low_sum;
    logic [HIGH_WIDTH-1:0]     high_sum;

    // Least significant constant bit first. Only the upper part of the
    // product takes the add. Each add is split into a low half with its
    // carry, registered in the first cycle, and the high half in the
    // second, because a carry chain of WIDTH + 1 bits misses the period.
    // The addend is selected one step early into a register, so the add
    // starts from registers and the constant bit does not fan out into it.
    assign upper    = {product[WIDTH+CONSTANT_WIDTH-1], product[WIDTH+CONSTANT_WIDTH-1 -: WIDTH]};
    assign high_sum = upper[WIDTH:LOW_WIDTH] + addend[WIDTH:LOW_WIDTH] + HIGH_WIDTH'(low_sum[LOW_WIDTH]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            done      <= 1'b0;
            high_half <= 1'b0;
            bit_index <= '0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy      <= 1'b1;
                high_half <= 1'b0;
                bit_index <= INDEX_WIDTH'(CONSTANT_WIDTH - 1);
            end else if (busy) begin
                high_half <= !high_half;
                if (high_half) begin
                    bit_index <= bit_index - 1'b1;
                    if (bit_index == '0) begin
                        busy <= 1'b0;
                        done <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            held       <= operand;
            multiplier <= CONSTANT >> 1;
            addend     <= CONSTANT[0] ? {operand[WIDTH-1], operand} : '0;
            product    <= '0;
        end else if (busy && !high_half) begin
            low_sum <= {1'b0, upper[LOW_WIDTH-1:0]} + {1'b0, addend[LOW_WIDTH-1:0]};
        end else if (busy) begin
            multiplier <= multiplier >> 1;
            addend     <= multiplier[0] ? {held[WIDTH-1], held} : '0;
            product    <= {high_sum, low_sum[LOW_WIDTH-1:0], product[CONSTANT_WIDTH-1:1]};
        end
    end

endmodule
