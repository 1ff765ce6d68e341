// ============================================================================
// register_bridge.sv
// Register bus launch and response return on clk_core
// ============================================================================

module register_bridge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_up,
    output logic        core_up,

    input  logic        request_toggle,
    input  logic        request_write,
    input  logic [11:2] request_address,
    input  logic [31:0] request_wdata,
    input  logic [3:0]  request_wstrb,
    output logic        write_ack_toggle,
    output logic        write_ack_hit,
    output logic        read_ack_toggle,
    output logic        read_ack_hit,
    output logic [31:0] read_ack_data,

    output logic        bus_valid,
    output logic        bus_write,
    output logic [11:2] bus_address,
    output logic [31:0] bus_wdata,
    output logic [3:0]  bus_wstrb,
    input  logic        return_valid,
    input  logic        return_write,
    input  logic        return_hit,
    input  logic [31:0] return_data
);

    // Core side up for the slave, one cycle after rst_n. Even a core reset
    // of one cycle then spans a clk_axi edge, so the slave sees every core
    // reset and clears its request toggle before the compare below restarts.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_up <= 1'b0;
        end else begin
            core_up <= 1'b1;
        end
    end

    // The request registers on clk_axi hold for two core cycles. The toggle
    // is compared with its last value, so each access is launched in exactly
    // one core cycle.
    logic request_seen;
    logic request_pulse;

    assign request_pulse = core_up && axi_up && (request_toggle != request_seen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            bus_valid <= 1'b0;
            bus_write <= 1'b0;
            bus_address <= '0;
            bus_wdata <= '0;
            bus_wstrb <= '0;
        end else begin
            request_seen <= request_toggle && core_up;
            bus_valid <= request_pulse;
            if (request_pulse) begin
                bus_write <= request_write;
                bus_address <= request_address;
                bus_wdata <= request_wdata;
                bus_wstrb <= request_wstrb;
            end
        end
    end

    // Accesses still on the bus when the AXI side is reset come back to a
    // slave that no longer waits for them. They are counted and dropped, so
    // the acknowledge toggles stay equal to the slave's reset values.
    logic [2:0] in_flight;
    logic [2:0] in_flight_next;
    logic [2:0] orphans;
    logic       deliver;

    assign in_flight_next = in_flight + 3'(bus_valid) - 3'(return_valid);
    assign deliver = return_valid && axi_up && (orphans == 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 3'd0;
            orphans <= 3'd0;
        end else begin
            in_flight <= in_flight_next;
            if (!axi_up) begin
                orphans <= in_flight_next;
            end else if (return_valid && orphans != 3'd0) begin
                orphans <= orphans - 3'd1;
            end
        end
    end

    // acknowledges
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ack_toggle <= 1'b0;
            write_ack_hit <= 1'b0;
            read_ack_toggle <= 1'b0;
            read_ack_hit <= 1'b0;
            read_ack_data <= '0;
        end else if (!axi_up) begin
            write_ack_toggle <= 1'b0;
            read_ack_toggle <= 1'b0;
        end else if (deliver && return_write) begin
            write_ack_toggle <= !write_ack_toggle;
            write_ack_hit <= return_hit;
        end else if (deliver) begin
            read_ack_toggle <= !read_ack_toggle;
            read_ack_hit <= return_hit;
            read_ack_data <= return_data;
        end
    end

endmodule
