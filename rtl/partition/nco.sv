// ============================================================================
// nco.sv
// 32-bit phase accumulator, wrap on carry out
// ============================================================================

module nco #(
    parameter logic [31:0] FREQUENCY_RESET = 32'h757EFA3D
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] frequency_ahead,
    output logic [7:0]  phase,
    output logic        wrap
);

    logic [31:0] phase_next;
    logic [32:0] sum;

    // The add runs one cycle ahead on the frequency word of the next cycle,
    // so the wrap of A + F in a cycle comes straight from a register and can
    // steer the gearbox in that same cycle. After reset A is 0 and the next
    // A is the reset frequency word.
    prefix_adder #(
        .WIDTH (33)
    ) u_adder (
        .a   ({1'b0, phase_next}),
        .b   ({1'b0, frequency_ahead}),
        .sum (sum)
    );

    // Only the top bits of A are kept, for the phase detector.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase      <= 8'd0;
            phase_next <= FREQUENCY_RESET;
            wrap       <= 1'b0;
        end else begin
            phase      <= phase_next[31:24];
            phase_next <= sum[31:0];
            wrap       <= sum[32];
        end
    end

endmodule
