// ============================================================================
// nco.sv
// Pacing and lookahead phase accumulators, wrap on carry
// ============================================================================

module nco #(
    parameter logic [31:0] FREQUENCY_RESET = 32'h757EFA3D
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] frequency_ahead,
    output logic [31:0] frequency_paced,
    output logic [7:0]  phase,
    output logic        wrap,
    output logic        wrap_ahead
);

    localparam int LOOKAHEAD = 4;

    // The lookahead accumulator starts at 4 x F, which is where the pacing
    // accumulator stands four cycles after reset.
    localparam logic [31:0] AHEAD_RESET = 32'({2'b00, FREQUENCY_RESET} * 34'd4);
    localparam logic [32:0] AHEAD_FIRST = {1'b0, AHEAD_RESET} + {1'b0, FREQUENCY_RESET};

    // ------------------------------------------------------------------------
    // Frequency delay line
    // ------------------------------------------------------------------------

    // The pacing accumulator adds the frequency word four cycles late, so
    // its wraps are known four cycles ahead from the lookahead accumulator.
    logic [31:0] frequency_delay [LOOKAHEAD];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = 0; stage < LOOKAHEAD; stage++) begin
                frequency_delay[stage] <= FREQUENCY_RESET;
            end
        end else begin
            frequency_delay[0] <= frequency_ahead;
            for (int stage = 1; stage < LOOKAHEAD; stage++) begin
                frequency_delay[stage] <= frequency_delay[stage-1];
            end
        end
    end

    assign frequency_paced = frequency_delay[LOOKAHEAD-1];

    // ------------------------------------------------------------------------
    // Pacing accumulator
    // ------------------------------------------------------------------------

    logic [31:0] phase_next;
    logic [32:0] sum;

    // Each add runs one cycle ahead on the frequency word of the next cycle,
    // so the wrap of A + F in a cycle comes straight from a register and can
    // steer the gearbox in that same cycle. After reset A is 0 and the next
    // A is the reset frequency word.
    prefix_adder #(
        .WIDTH (33)
    ) u_adder (
        .a   ({1'b0, phase_next}),
        .b   ({1'b0, frequency_paced}),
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

    // ------------------------------------------------------------------------
    // Lookahead accumulator
    // ------------------------------------------------------------------------

    logic [31:0] ahead_next;
    logic [32:0] ahead_sum;

    prefix_adder #(
        .WIDTH (33)
    ) u_ahead_adder (
        .a   ({1'b0, ahead_next}),
        .b   ({1'b0, frequency_ahead}),
        .sum (ahead_sum)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ahead_next <= AHEAD_FIRST[31:0];
            wrap_ahead <= AHEAD_FIRST[32];
        end else begin
            ahead_next <= ahead_sum[31:0];
            wrap_ahead <= ahead_sum[32];
        end
    end

endmodule
