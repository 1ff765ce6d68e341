// ============================================================================
// serial_multiplier.sv
// Signed operand times a constant, one bit a cycle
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

    logic [WIDTH-1:0]          held;
    logic [CONSTANT_WIDTH-1:0] multiplier;
    logic [INDEX_WIDTH-1:0]    bit_index;
    logic                      busy;
    logic [WIDTH:0]            upper_sum;
    logic [WIDTH:0]            addend;

    // Least significant constant bit first. Only the upper part of the
    // product takes the add, which keeps the carry path to WIDTH + 1 bits.
    assign addend = multiplier[0] ? {held[WIDTH-1], held} : '0;

    prefix_adder #(
        .WIDTH (WIDTH + 1)
    ) u_adder (
        .a   ({product[WIDTH+CONSTANT_WIDTH-1], product[WIDTH+CONSTANT_WIDTH-1 -: WIDTH]}),
        .b   (addend),
        .sum (upper_sum)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            done      <= 1'b0;
            bit_index <= '0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy      <= 1'b1;
                bit_index <= INDEX_WIDTH'(CONSTANT_WIDTH - 1);
            end else if (busy) begin
                bit_index <= bit_index - 1'b1;
                if (bit_index == '0) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            held       <= operand;
            multiplier <= CONSTANT;
            product    <= '0;
        end else if (busy) begin
            multiplier <= multiplier >> 1;
            product    <= {upper_sum, product[CONSTANT_WIDTH-1:1]};
        end
    end

endmodule
