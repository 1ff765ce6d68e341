// ============================================================================
// RM_IHPSG13_2P_256x32_c2_bm_bist.sv
// Two-port SRAM model that logs every access
// ============================================================================

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    timeunit 1ps;
    timeprecision 1ps;

    logic [31:0] memory [0:255];
    logic [31:0] a_read;
    logic [31:0] b_read;
    longint      written_ps [0:255] = '{default: 0};
    longint      read_ps    [0:255] = '{default: 0};
    int          instance_id = 0;

    initial begin
        instance_id = demapper_tb_pkg::sram_register($sformatf("%m"));
        for (int i = 0; i < 256; i++) begin
            written_ps[i] = -1;
            read_ps[i] = -1;
        end
    end

    // BIST multiplexers, as in the kit's model
    wire        a_clk     = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        a_men     = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        a_wen     = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        a_ren     = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;
    wire        b_clk     = B_BIST_EN ? B_BIST_CLK  : B_CLK;
    wire        b_men     = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    wire        b_wen     = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    wire        b_ren     = B_BIST_EN ? B_BIST_REN  : B_REN;
    wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

    // A read of a word written in the same cycle, by either port, is flagged
    // because the macro gives no defined data then.
    function automatic void log_access(int address, logic [31:0] data, bit write);
        longint now;
        now = $time;
        if (write && read_ps[address] == now || !write && written_ps[address] == now)
            demapper_tb_pkg::sram_collision(instance_id, address);
        if (write)
            written_ps[address] = now;
        else
            read_ps[address] = now;
        demapper_tb_pkg::sram_record(now, instance_id, address, data, write);
    endfunction

    // port A
    always @(posedge a_clk) begin
        if (a_men && a_wen) begin
            logic [31:0] merged;
            merged = (memory[a_address] & ~a_mask) | (a_data & a_mask);
            memory[a_address] <= merged;
            log_access(int'(a_address), merged, 1'b1);
            if (a_ren)
                a_read <= merged;
        end else if (a_men && a_ren) begin
            a_read <= memory[a_address];
            log_access(int'(a_address), memory[a_address], 1'b0);
        end
    end

    // port B
    always @(posedge b_clk) begin
        if (b_men && b_wen) begin
            logic [31:0] merged;
            merged = (memory[b_address] & ~b_mask) | (b_data & b_mask);
            memory[b_address] <= merged;
            log_access(int'(b_address), merged, 1'b1);
            if (b_ren)
                b_read <= merged;
        end else if (b_men && b_ren) begin
            b_read <= memory[b_address];
            log_access(int'(b_address), memory[b_address], 1'b0);
        end
    end

    assign A_DOUT = a_read;
    assign B_DOUT = b_read;

endmodule
