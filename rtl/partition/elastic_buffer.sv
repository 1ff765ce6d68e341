// ============================================================================
// elastic_buffer.sv
// Four two-port SRAMs forming 256 words of 128 bits
// ============================================================================

module elastic_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,
    input  logic         write_enable,
    input  logic [7:0]   write_address,
    input  logic [127:0] write_data,
    input  logic         read_enable,
    input  logic [7:0]   read_address,
    output logic [127:0] read_data
);

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    logic         write_request;
    logic [7:0]   write_address_pin;
    logic [127:0] write_data_pin;
    logic         read_request;
    logic [7:0]   read_address_pin;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_request <= 1'b0;
            read_request  <= 1'b0;
        end else begin
            write_request <= write_enable;
            read_request  <= read_enable;
        end
    end

    always_ff @(posedge clk) begin
        write_address_pin <= write_address;
        write_data_pin    <= write_data;
        read_address_pin  <= read_address;
    end

    // The enables are held off in test mode, because the pin registers
    // shift scan data and would otherwise write the array.
    logic write_strobe;
    logic read_strobe;

    assign write_strobe = write_request && !scan_mode;
    assign read_strobe  = read_request && !scan_mode;

    // ------------------------------------------------------------------------
    // Macros, word bits 127:96 in sram0
    // ------------------------------------------------------------------------

    logic [31:0] read_pin [4];

    // Port A never reads, so its data outputs stay open.
    /* verilator lint_off PINCONNECTEMPTY */

    RM_IHPSG13_2P_256x32_c2_bm_bist sram0 (
        .A_CLK       (clk),
        .A_MEN       (write_strobe),
        .A_WEN       (write_strobe),
        .A_REN       (1'b0),
        .A_ADDR      (write_address_pin),
        .A_DIN       (write_data_pin[127:96]),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (read_strobe),
        .B_WEN       (1'b0),
        .B_REN       (read_strobe),
        .B_ADDR      (read_address_pin),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_pin[0]),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    RM_IHPSG13_2P_256x32_c2_bm_bist sram1 (
        .A_CLK       (clk),
        .A_MEN       (write_strobe),
        .A_WEN       (write_strobe),
        .A_REN       (1'b0),
        .A_ADDR      (write_address_pin),
        .A_DIN       (write_data_pin[95:64]),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (read_strobe),
        .B_WEN       (1'b0),
        .B_REN       (read_strobe),
        .B_ADDR      (read_address_pin),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_pin[1]),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    RM_IHPSG13_2P_256x32_c2_bm_bist sram2 (
        .A_CLK       (clk),
        .A_MEN       (write_strobe),
        .A_WEN       (write_strobe),
        .A_REN       (1'b0),
        .A_ADDR      (write_address_pin),
        .A_DIN       (write_data_pin[63:32]),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (read_strobe),
        .B_WEN       (1'b0),
        .B_REN       (read_strobe),
        .B_ADDR      (read_address_pin),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_pin[2]),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    RM_IHPSG13_2P_256x32_c2_bm_bist sram3 (
        .A_CLK       (clk),
        .A_MEN       (write_strobe),
        .A_WEN       (write_strobe),
        .A_REN       (1'b0),
        .A_ADDR      (write_address_pin),
        .A_DIN       (write_data_pin[31:0]),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (read_strobe),
        .B_WEN       (1'b0),
        .B_REN       (read_strobe),
        .B_ADDR      (read_address_pin),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_pin[3]),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Read data registers
    // ------------------------------------------------------------------------

    // The read access takes most of the period, so B_DOUT goes straight
    // into these registers with no logic between.
    always_ff @(posedge clk) begin
        read_data <= {read_pin[0], read_pin[1], read_pin[2], read_pin[3]};
    end

endmodule
