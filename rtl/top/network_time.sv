// ============================================================================
// network_time.sv
// Core-domain network time, validity and epoch
// ============================================================================

module network_time (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [19:0] gray_count,
    input  logic [19:0] captured_count,
    input  logic        epoch_toggle,
    input  logic        reference_rst_n,
    output logic [19:0] time_count,
    output logic        time_valid,
    output logic        time_lost,
    output logic        epoch_seen
);

    localparam int STALL_CYCLES = 16;

    function automatic logic [19:0] gray_decode(input logic [19:0] gray);
        logic [19:0] binary;
        for (int bit_index = 0; bit_index < 20; bit_index++) begin
            binary[bit_index] = ^(gray >> bit_index);
        end
        return binary;
    endfunction

    // synchronizers
    logic [19:0] gray_synced;
    logic        toggle_synced;
    logic        reference_up;

    for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : g_gray
        sync_bit u_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (gray_count[bit_index]),
            .q     (gray_synced[bit_index])
        );
    end

    sync_bit u_sync_toggle (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (epoch_toggle),
        .q     (toggle_synced)
    );

    sync_bit u_sync_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (reference_rst_n),
        .q     (reference_up)
    );

    // The synchronizers hold their reset value for two cycles after a core
    // reset, so steps and toggle changes are ignored until every stage and
    // register behind them holds a real sample.
    logic [3:0] settle;
    logic       settled;

    assign settled = settle[3];

    // decode register
    logic [19:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 20'd0;
        end else begin
            count <= gray_decode(gray_synced);
        end
    end

    // step and stall
    logic [19:0] count_previous;
    logic [19:0] step;
    logic [3:0]  stall_count;
    logic        stalled;

    assign step = count - count_previous;
    assign stalled = (step == 20'd0) && (stall_count == 4'(STALL_CYCLES - 1));

    // A tref reset clears the toggle and can reach this side one cycle before
    // its own synchronizer does, so a toggle change waits one cycle and is
    // dropped if the reset has shown up by then.
    logic toggle_previous;
    logic epoch_pending;
    logic epoch_load;
    logic epoch_loaded;
    logic epoch_apply;
    logic invalidate;

    assign epoch_load = epoch_pending && reference_up;
    assign epoch_apply = epoch_loaded && reference_up;
    assign invalidate = !reference_up || stalled || (settled && step > 20'd2);

    // The captured count is read only after the toggle change, when it has
    // been stable for at least two reference cycles.
    logic [19:0] captured;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 4'd0;
            count_previous <= 20'd0;
            stall_count <= 4'd0;
            toggle_previous <= 1'b0;
            epoch_pending <= 1'b0;
            epoch_loaded <= 1'b0;
            captured <= 20'd0;
            time_count <= 20'd0;
            time_valid <= 1'b0;
            time_lost <= 1'b0;
            epoch_seen <= 1'b0;
        end else begin
            settle <= {settle[2:0], 1'b1};
            count_previous <= count;
            toggle_previous <= toggle_synced;
            epoch_pending <= settled && (toggle_synced != toggle_previous);
            epoch_loaded <= epoch_load;

            if (step != 20'd0) begin
                stall_count <= 4'd0;
            end else if (stall_count != 4'(STALL_CYCLES - 1)) begin
                stall_count <= stall_count + 4'd1;
            end

            if (epoch_load) begin
                captured <= gray_decode(captured_count);
            end

            time_count <= count - captured;

            if (invalidate) begin
                time_valid <= 1'b0;
            end else if (epoch_apply) begin
                time_valid <= 1'b1;
            end

            time_lost <= time_valid && invalidate;
            epoch_seen <= epoch_apply;
        end
    end

endmodule
