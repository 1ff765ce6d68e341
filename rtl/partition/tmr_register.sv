// ============================================================================
// tmr_register.sv
// Triplicated register with bitwise vote and write-back
// ============================================================================

module tmr_register #(
    parameter int               WIDTH       = 32,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic [2:0]       rst_copy_n,
    input  logic             load,
    input  logic [WIDTH-1:0] load_value,
    input  logic [WIDTH-1:0] flip0,
    input  logic [WIDTH-1:0] flip1,
    input  logic [WIDTH-1:0] flip2,
    output logic [WIDTH-1:0] value,
    output logic             disagree
);

    logic [WIDTH-1:0] copy0;
    logic [WIDTH-1:0] copy1;
    logic [WIDTH-1:0] copy2;
    logic [WIDTH-1:0] next_value;

    // vote
    assign value      = (copy0 & copy1) | (copy1 & copy2) | (copy0 & copy2);
    assign next_value = load ? load_value : value;
    assign disagree   = (|(copy0 ^ copy1)) | (|(copy1 ^ copy2));

    // Each copy has its own reset, so an upset on one reset net clears
    // one copy only and the vote restores it in the next cycle.
    always_ff @(posedge clk) begin
        if (!rst_copy_n[0]) begin
            copy0 <= RESET_VALUE;
        end else begin
            copy0 <= next_value ^ flip0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_copy_n[1]) begin
            copy1 <= RESET_VALUE;
        end else begin
            copy1 <= next_value ^ flip1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_copy_n[2]) begin
            copy2 <= RESET_VALUE;
        end else begin
            copy2 <= next_value ^ flip2;
        end
    end

endmodule
