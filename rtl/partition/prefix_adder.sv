// ============================================================================
// prefix_adder.sv
// Kogge-Stone adder for the single-cycle accumulators
// ============================================================================

module prefix_adder #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0] generate_bit [LEVELS+1];
    logic [WIDTH-1:0] propagate [LEVELS+1];
    logic [WIDTH-1:0] half_sum;

    // The prefix tree is written out so that mapping keeps a logarithmic
    // carry depth.
    always_comb begin
        half_sum        = a ^ b;
        generate_bit[0] = a & b;
        propagate[0]    = half_sum;
        for (int level = 1; level <= LEVELS; level++) begin
            for (int i = 0; i < WIDTH; i++) begin
                if (i >= (1 << (level - 1))) begin
                    generate_bit[level][i] = generate_bit[level-1][i] | (propagate[level-1][i] & generate_bit[level-1][i-(1<<(level-1))]);
                    propagate[level][i]    = propagate[level-1][i] & propagate[level-1][i-(1<<(level-1))];
                end else begin
                    generate_bit[level][i] = generate_bit[level-1][i];
                    propagate[level][i]    = propagate[level-1][i];
                end
            end
        end
    end

    assign sum = half_sum ^ {generate_bit[LEVELS][WIDTH-2:0], 1'b0};

endmodule
