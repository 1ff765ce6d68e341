// ============================================================================
// reset_sync.sv
// Reset synchronizer, assertion and release on the clock
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic stage1_n;
    logic stage2_n;

    // Both edges of the reset are taken on the clock, so every register of
    // the domain leaves and enters reset at its own edge and the paths to
    // the other synchronous domain stay timed.
    always_ff @(posedge clk) begin
        stage1_n <= rst_in_n;
        stage2_n <= stage1_n;
    end

    // scan bypass
    assign rst_out_n = scan_mode ? rst_in_n : stage2_n;

endmodule
