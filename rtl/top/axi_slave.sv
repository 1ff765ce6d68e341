// ============================================================================
// axi_slave.sv
// AXI4-Lite slave and request launch on clk_axi
// ============================================================================

module axi_slave (
    input  logic        clk_axi,
    input  logic        rst_n,
    input  logic        core_up,

    input  logic [11:2] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:2] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        request_toggle,
    output logic        request_write,
    output logic [11:2] request_address,
    output logic [31:0] request_wdata,
    output logic [3:0]  request_wstrb,
    input  logic        write_ack_toggle,
    input  logic        write_ack_hit,
    input  logic        read_ack_toggle,
    input  logic        read_ack_hit,
    input  logic [31:0] read_ack_data
);

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // Accept enable. It falls at the first edge that sees either reset and
    // rises at the second edge after both have ended. core_up comes from a
    // register of the bridge and is timed like any clk_core to clk_axi path.
    logic enable_first;
    logic enable_next;

    assign enable_next = core_up && enable_first;

    always_ff @(posedge clk_axi or negedge rst_n) begin
        if (!rst_n) begin
            enable_first <= 1'b0;
        end else begin
            enable_first <= core_up;
        end
    end

    // handshakes
    logic aw_fire;
    logic w_fire;
    logic ar_fire;
    logic b_fire;
    logic r_fire;

    assign aw_fire = s_axi_awvalid && s_axi_awready;
    assign w_fire = s_axi_wvalid && s_axi_wready;
    assign ar_fire = s_axi_arvalid && s_axi_arready;
    assign b_fire = s_axi_bvalid && s_axi_bready;
    assign r_fire = s_axi_rvalid && s_axi_rready;

    // held write and read
    logic        aw_full;
    logic        w_full;
    logic        ar_full;
    logic [11:2] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [11:2] read_address;
    logic        aw_full_next;
    logic        w_full_next;
    logic        ar_full_next;

    assign aw_full_next = (aw_full && !b_fire) || aw_fire;
    assign w_full_next = (w_full && !b_fire) || w_fire;
    assign ar_full_next = (ar_full && !r_fire) || ar_fire;

    // issue, write first
    logic write_held;
    logic write_issued;
    logic write_failed;
    logic read_issued;
    logic read_failed;
    logic write_pending;
    logic read_pending;
    logic issue_write;
    logic issue_read;

    assign write_held = aw_full && w_full;
    assign write_pending = write_held && !write_issued && !write_failed && !s_axi_bvalid;
    assign read_pending = ar_full && !read_issued && !read_failed && !s_axi_rvalid;
    assign issue_write = core_up && write_pending;
    assign issue_read = core_up && read_pending && !write_pending;

    // responses
    logic       write_ack_seen;
    logic       read_ack_seen;
    logic       write_ack;
    logic       read_ack;
    logic [1:0] write_age;
    logic [1:0] read_age;
    logic       write_cut;
    logic       read_cut;
    logic       write_fail_answer;
    logic       read_fail_answer;

    assign write_ack = core_up && (write_ack_toggle != write_ack_seen);
    assign read_ack = core_up && (read_ack_toggle != read_ack_seen);

    // A core reset cuts only a write whose two halves are both in. A half
    // taken before the reset is kept, and the write completes normally once
    // the other half is accepted after it.
    assign write_cut = write_held && !s_axi_bvalid && (write_failed || !core_up);
    assign read_cut = ar_full && !s_axi_rvalid && (read_failed || !core_up);

    // A cut access answers SLVERR while the core may still be in reset, but
    // not before the fourth cycle, to keep every response inside its stated
    // window.
    assign write_fail_answer = write_cut && (write_age == 2'd3);
    assign read_fail_answer = read_cut && (read_age == 2'd3);

    always_ff @(posedge clk_axi or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            aw_full <= 1'b0;
            w_full <= 1'b0;
            ar_full <= 1'b0;
            write_address <= '0;
            write_data <= '0;
            write_strobe <= '0;
            read_address <= '0;
        end else begin
            s_axi_awready <= enable_next && !aw_full_next;
            s_axi_wready <= enable_next && !w_full_next;
            s_axi_arready <= enable_next && !ar_full_next;
            aw_full <= aw_full_next;
            w_full <= w_full_next;
            ar_full <= ar_full_next;
            if (aw_fire) begin
                write_address <= s_axi_awaddr;
            end
            if (w_fire) begin
                write_data <= s_axi_wdata;
                write_strobe <= s_axi_wstrb;
            end
            if (ar_fire) begin
                read_address <= s_axi_araddr;
            end
        end
    end

    // request to the core
    always_ff @(posedge clk_axi or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= '0;
            request_wdata <= '0;
            request_wstrb <= '0;
        end else if (!core_up) begin
            request_toggle <= 1'b0;
        end else if (issue_write) begin
            request_toggle <= !request_toggle;
            request_write <= 1'b1;
            request_address <= write_address;
            request_wdata <= write_data;
            request_wstrb <= write_strobe;
        end else if (issue_read) begin
            request_toggle <= !request_toggle;
            request_write <= 1'b0;
            request_address <= read_address;
        end
    end

    // write response
    always_ff @(posedge clk_axi or negedge rst_n) begin
        if (!rst_n) begin
            write_ack_seen <= 1'b0;
            write_issued <= 1'b0;
            write_failed <= 1'b0;
            write_age <= 2'd0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
        end else begin
            write_ack_seen <= write_ack_toggle;

            if (!write_held) begin
                write_age <= 2'd0;
            end else if (write_age != 2'd3) begin
                write_age <= write_age + 2'd1;
            end

            if (b_fire) begin
                s_axi_bvalid <= 1'b0;
                write_issued <= 1'b0;
                write_failed <= 1'b0;
            end else if (write_ack && write_issued) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= write_ack_hit ? OKAY : SLVERR;
            end else if (write_fail_answer) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= SLVERR;
            end else if (write_cut) begin
                write_failed <= 1'b1;
            end else if (issue_write) begin
                write_issued <= 1'b1;
            end
        end
    end

    // read response
    always_ff @(posedge clk_axi or negedge rst_n) begin
        if (!rst_n) begin
            read_ack_seen <= 1'b0;
            read_issued <= 1'b0;
            read_failed <= 1'b0;
            read_age <= 2'd0;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= OKAY;
            s_axi_rdata <= '0;
        end else begin
            read_ack_seen <= read_ack_toggle;

            if (!ar_full) begin
                read_age <= 2'd0;
            end else if (read_age != 2'd3) begin
                read_age <= read_age + 2'd1;
            end

            if (r_fire) begin
                s_axi_rvalid <= 1'b0;
                read_issued <= 1'b0;
                read_failed <= 1'b0;
            end else if (read_ack && read_issued) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rresp <= read_ack_hit ? OKAY : SLVERR;
                s_axi_rdata <= read_ack_hit ? read_ack_data : 32'd0;
            end else if (read_fail_answer) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rresp <= SLVERR;
                s_axi_rdata <= 32'd0;
            end else if (read_cut) begin
                read_failed <= 1'b1;
            end else if (issue_read) begin
                read_issued <= 1'b1;
            end
        end
    end

endmodule
