// ============================================================================
// loop_filter.sv
// PI loop filter with triplicated integrator and frequency word
// ============================================================================

module loop_filter #(
    parameter int LOOP_WIDTH = 20
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [2:0]         rst_copy_n,
    input  logic               update,
    input  logic signed [15:0] error,
    input  logic [3:0]         kp_shift,
    input  logic [3:0]         ki_shift,
    input  logic [31:0]        nominal_freq,
    input  logic               clear_integrator,
    input  logic               track_nominal,
    input  logic               inject,
    input  logic               inject_target,
    input  logic [1:0]         inject_copy,
    input  logic [4:0]         inject_bit,
    output logic [31:0]        frequency_ahead,
    output logic               integrator_disagree,
    output logic               frequency_disagree
);

    localparam logic [31:0] NOMINAL_RESET = 32'h757EFA3D;

    logic signed [LOOP_WIDTH-1:0] integrator;

    // ------------------------------------------------------------------------
    // Gains, one add a step
    // ------------------------------------------------------------------------

    logic [5:0]                   stage;
    logic signed [34:0]           integral_step;
    logic signed [34:0]           proportional;
    logic signed [34:0]           integral_sum;
    logic signed [LOOP_WIDTH-1:0] integrator_new;
    logic signed [34:0]           partial_sum;
    logic signed [34:0]           frequency_sum;
    logic [31:0]                  frequency_new;
    logic                         integral_fits;

    assign integral_fits = integral_sum[34:LOOP_WIDTH-1] == '0 || integral_sum[34:LOOP_WIDTH-1] == '1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage <= 6'd0;
        end else begin
            stage <= {stage[4:0], update};
        end
    end

    always_ff @(posedge clk) begin
        if (update) begin
            integral_step <= 35'(error) <<< ki_shift;
            proportional  <= 35'(error) <<< kp_shift;
        end
        if (stage[0]) begin
            integral_sum <= 35'(integrator) + integral_step;
        end
        if (stage[1]) begin
            if (integral_fits) begin
                integrator_new <= integral_sum[LOOP_WIDTH-1:0];
            end else begin
                integrator_new <= {integral_sum[34], {(LOOP_WIDTH-1){!integral_sum[34]}}};
            end
        end
        if (stage[2]) begin
            partial_sum <= 35'(integrator_new) + proportional;
        end
        if (stage[3]) begin
            frequency_sum <= $signed({3'b000, nominal_freq}) + partial_sum;
        end
        if (stage[4]) begin
            if (frequency_sum[34]) begin
                frequency_new <= 32'd0;
            end else if (frequency_sum[33:32] != 2'b00) begin
                frequency_new <= 32'hFFFFFFFF;
            end else begin
                frequency_new <= frequency_sum[31:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Injected upsets
    // ------------------------------------------------------------------------

    logic [LOOP_WIDTH-1:0] integrator_flip [3];
    logic [31:0]           frequency_flip [3];

    always_comb begin
        for (int copy = 0; copy < 3; copy++) begin
            integrator_flip[copy] = '0;
            frequency_flip[copy]  = '0;
            if (inject && inject_copy == 2'(copy)) begin
                if (!inject_target && 32'(inject_bit) < LOOP_WIDTH) begin
                    integrator_flip[copy] = LOOP_WIDTH'(1) << inject_bit;
                end
                if (inject_target) begin
                    frequency_flip[copy] = 32'd1 << inject_bit;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Triplicated state
    // ------------------------------------------------------------------------

    logic                  integrator_load;
    logic [LOOP_WIDTH-1:0] integrator_value;
    logic [LOOP_WIDTH-1:0] integrator_voted;
    logic                  frequency_load;
    logic [31:0]           frequency_value;
    logic                  frequency_load_q;
    logic [31:0]           frequency_value_q;
    logic [31:0]           frequency;
    logic [31:0]           frequency_next;

    assign integrator_load  = clear_integrator || stage[2];
    assign integrator_value = clear_integrator ? '0 : integrator_new;
    assign integrator       = $signed(integrator_voted);
    assign frequency_load   = track_nominal || stage[5];
    assign frequency_value  = track_nominal ? nominal_freq : frequency_new;
    assign frequency_next   = frequency_load_q ? frequency_value_q : frequency;

    // A load reaches the copies one cycle after it is decided, so the word
    // of the next cycle is known a cycle early and the NCO adds it straight
    // from a register.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frequency_load_q  <= 1'b1;
            frequency_value_q <= NOMINAL_RESET;
            frequency_ahead   <= NOMINAL_RESET;
        end else begin
            frequency_load_q  <= frequency_load;
            frequency_value_q <= frequency_value;
            frequency_ahead   <= frequency_load ? frequency_value : frequency_next;
        end
    end

    tmr_register #(
        .WIDTH       (LOOP_WIDTH),
        .RESET_VALUE ('0)
    ) u_integrator_tmr (
        .clk        (clk),
        .rst_copy_n (rst_copy_n),
        .load       (integrator_load),
        .load_value (integrator_value),
        .flip0      (integrator_flip[0]),
        .flip1      (integrator_flip[1]),
        .flip2      (integrator_flip[2]),
        .value      (integrator_voted),
        .disagree   (integrator_disagree)
    );

    tmr_register #(
        .WIDTH       (32),
        .RESET_VALUE (NOMINAL_RESET)
    ) u_frequency_tmr (
        .clk        (clk),
        .rst_copy_n (rst_copy_n),
        .load       (frequency_load_q),
        .load_value (frequency_value_q),
        .flip0      (frequency_flip[0]),
        .flip1      (frequency_flip[1]),
        .flip2      (frequency_flip[2]),
        .value      (frequency),
        .disagree   (frequency_disagree)
    );

endmodule
