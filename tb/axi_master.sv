// ============================================================================
// axi_master.sv
// AXI4-Lite master with response checks
// ============================================================================

module axi_master (
    input  logic        clk_axi,
    input  logic        rst_axi_n,
    output logic [11:0] awaddr,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [11:0] araddr,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready
);

    timeunit 1ps;
    timeprecision 1ps;

    import demapper_tb_pkg::*;

    localparam int TIMEOUT = 400;

    bit     write_outstanding = 0;
    bit     read_outstanding = 0;
    bit     expect_idle = 0;
    bit     check_latency = 1'b1;
    int     random_delays = 1;
    bit [1:0]  held_bresp = 0;
    bit [31:0] held_rdata = 0;
    bit [1:0]  held_rresp = 0;
    bit     bvalid_before = 0;
    bit     rvalid_before = 0;

    initial begin
        awaddr = '0;
        awvalid = 1'b0;
        wdata = '0;
        wstrb = '0;
        wvalid = 1'b0;
        bready = 1'b0;
        araddr = '0;
        arvalid = 1'b0;
        rready = 1'b0;
    end

    function automatic longint axi_edge();
        return core_cycle_now();
    endfunction

    // ========================================================================
    // Write, with address and data in the given order
    // ========================================================================

    // order 0 sends both halves together, 1 the address first, 2 the data first
    task automatic perform_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, input int order, output axi_result_t result);
        bit     address_done;
        bit     data_done;
        bit     address_sent;
        bit     data_sent;
        int     gap;
        int     cycles;
        int     ready_delay;
        longint address_cycle;
        longint data_cycle;
        longint first_seen;

        result = '{default: 0};
        gap = order == 0 ? 0 : random_range(1, 3);
        ready_delay = random_delays ? random_range(0, 2) : 0;
        address_done = 1'b0;
        data_done = 1'b0;
        address_sent = 1'b0;
        data_sent = 1'b0;
        first_seen = -1;
        cycles = 0;

        @(posedge clk_axi);
        #1;
        if (order != 2) begin
            awaddr = address;
            awvalid = 1'b1;
            address_sent = 1'b1;
        end
        if (order != 1) begin
            wdata = data;
            wstrb = strobe;
            wvalid = 1'b1;
            data_sent = 1'b1;
        end

        // address and data phases
        while (!(address_done && data_done)) begin
            bit address_handshake;
            bit data_handshake;
            if (!rst_axi_n) begin
                awvalid = 1'b0;
                wvalid = 1'b0;
                result.aborted = 1'b1;
                return;
            end
            address_handshake = awvalid && awready;
            data_handshake = wvalid && wready;
            @(posedge clk_axi);
            #1;
            cycles++;
            if (address_handshake) begin
                address_done = 1'b1;
                awvalid = 1'b0;
                address_cycle = axi_edge();
            end
            if (data_handshake) begin
                data_done = 1'b1;
                wvalid = 1'b0;
                data_cycle = axi_edge();
            end
            if (!address_sent && cycles >= gap) begin
                awaddr = address;
                awvalid = 1'b1;
                address_sent = 1'b1;
            end
            if (!data_sent && cycles >= gap) begin
                wdata = data;
                wstrb = strobe;
                wvalid = 1'b1;
                data_sent = 1'b1;
            end
            if (cycles > TIMEOUT) begin
                fail($sformatf("AXI write to 0x%03h never accepted", address));
                awvalid = 1'b0;
                wvalid = 1'b0;
                result.aborted = 1'b1;
                return;
            end
        end
        result.accept_cycle = address_cycle > data_cycle ? address_cycle : data_cycle;
        write_outstanding = 1'b1;

        // response
        cycles = 0;
        forever begin
            bit response_handshake;
            if (!rst_axi_n) begin
                bready = 1'b0;
                write_outstanding = 1'b0;
                result.aborted = 1'b1;
                return;
            end
            if (cycles >= ready_delay)
                bready = 1'b1;
            if (bvalid && first_seen < 0)
                first_seen = axi_edge() + 2;
            response_handshake = bvalid && bready;
            result.resp = bresp;
            @(posedge clk_axi);
            #1;
            cycles++;
            if (response_handshake)
                break;
            if (cycles > TIMEOUT) begin
                fail($sformatf("AXI write to 0x%03h never answered", address));
                bready = 1'b0;
                write_outstanding = 1'b0;
                result.aborted = 1'b1;
                return;
            end
        end
        bready = 1'b0;
        write_outstanding = 1'b0;
        result.response_cycle = first_seen;
        result.latency = int'((first_seen - result.accept_cycle) / 2);
        if (check_latency && (result.latency < 4 || result.latency > 12))
            fail($sformatf("AXI write to 0x%03h answered %0d cycles after acceptance", address, result.latency));
    endtask

    // ========================================================================
    // Read
    // ========================================================================

    task automatic perform_read(input bit [11:0] address, output axi_result_t result);
        bit     address_handshake;
        int     cycles;
        int     ready_delay;
        longint first_seen;

        result = '{default: 0};
        ready_delay = random_delays ? random_range(0, 2) : 0;
        first_seen = -1;
        cycles = 0;

        @(posedge clk_axi);
        #1;
        araddr = address;
        arvalid = 1'b1;
        forever begin
            if (!rst_axi_n) begin
                arvalid = 1'b0;
                result.aborted = 1'b1;
                return;
            end
            address_handshake = arvalid && arready;
            @(posedge clk_axi);
            #1;
            cycles++;
            if (address_handshake)
                break;
            if (cycles > TIMEOUT) begin
                fail($sformatf("AXI read of 0x%03h never accepted", address));
                arvalid = 1'b0;
                result.aborted = 1'b1;
                return;
            end
        end
        arvalid = 1'b0;
        result.accept_cycle = axi_edge();
        read_outstanding = 1'b1;

        cycles = 0;
        forever begin
            bit data_handshake;
            if (!rst_axi_n) begin
                rready = 1'b0;
                read_outstanding = 1'b0;
                result.aborted = 1'b1;
                return;
            end
            if (cycles >= ready_delay)
                rready = 1'b1;
            if (rvalid && first_seen < 0)
                first_seen = axi_edge() + 2;
            data_handshake = rvalid && rready;
            result.resp = rresp;
            result.data = rdata;
            @(posedge clk_axi);
            #1;
            cycles++;
            if (data_handshake)
                break;
            if (cycles > TIMEOUT) begin
                fail($sformatf("AXI read of 0x%03h never answered", address));
                rready = 1'b0;
                read_outstanding = 1'b0;
                result.aborted = 1'b1;
                return;
            end
        end
        rready = 1'b0;
        read_outstanding = 1'b0;
        result.response_cycle = first_seen;
        result.latency = int'((first_seen - result.accept_cycle) / 2);
        if (check_latency && (result.latency < 4 || result.latency > 12))
            fail($sformatf("AXI read of 0x%03h answered %0d cycles after its address", address, result.latency));
    endtask

    // ========================================================================
    // Request servers
    // ========================================================================

    // Callers queue requests for one process per channel, so each access
    // sequence exists once and a write and a read can wait together.
    typedef struct {
        bit [11:0] address;
        bit [31:0] data;
        bit [3:0]  strobe;
        int        order;
    } request_t;

    request_t    write_requests [$];
    request_t    read_requests [$];
    axi_result_t write_results [int];
    axi_result_t read_results [int];
    int          writes_issued = 0;
    int          writes_done = 0;
    int          reads_issued = 0;
    int          reads_done = 0;
    event        write_finished;
    event        read_finished;
    event        write_requested;
    event        read_requested;

    task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, input int order, output axi_result_t result);
        request_t request;
        int       ticket;
        request.address = address;
        request.data = data;
        request.strobe = strobe;
        request.order = order;
        ticket = writes_issued;
        writes_issued++;
        write_requests.push_back(request);
        -> write_requested;
        while (writes_done <= ticket)
            @(write_finished);
        result = write_results[ticket];
        write_results.delete(ticket);
    endtask

    task automatic read(input bit [11:0] address, output axi_result_t result);
        request_t request;
        int       ticket;
        request.address = address;
        ticket = reads_issued;
        reads_issued++;
        read_requests.push_back(request);
        -> read_requested;
        while (reads_done <= ticket)
            @(read_finished);
        result = read_results[ticket];
        read_results.delete(ticket);
    endtask

    initial begin
        forever begin
            request_t    request;
            axi_result_t result;
            while (write_requests.size() == 0)
                @(write_requested);
            request = write_requests.pop_front();
            perform_write(request.address, request.data, request.strobe, request.order, result);
            write_results[writes_done] = result;
            writes_done++;
            -> write_finished;
        end
    end

    initial begin
        forever begin
            request_t    request;
            axi_result_t result;
            while (read_requests.size() == 0)
                @(read_requested);
            request = read_requests.pop_front();
            perform_read(request.address, result);
            read_results[reads_done] = result;
            reads_done++;
            -> read_finished;
        end
    end

    // ========================================================================
    // Protocol monitor
    // ========================================================================

    always @(posedge clk_axi) begin
        if (expect_idle && (awready || wready || arready))
            fail("AXI ready high while the slave must accept nothing");
        if (rst_axi_n) begin
            if (bvalid && !write_outstanding)
                fail("AXI write response without a write");
            if (rvalid && !read_outstanding)
                fail("AXI read data without a read");
            if (bvalid_before && !bvalid)
                fail("AXI bvalid dropped before bready");
            if (bvalid_before && bvalid && bresp != held_bresp)
                fail("AXI bresp changed while bvalid was held");
            if (rvalid_before && !rvalid)
                fail("AXI rvalid dropped before rready");
            if (rvalid_before && rvalid && (rdata != held_rdata || rresp != held_rresp))
                fail("AXI read data changed while rvalid was held");
        end
        bvalid_before <= rst_axi_n && bvalid && !bready;
        rvalid_before <= rst_axi_n && rvalid && !rready;
        held_bresp <= bresp;
        held_rdata <= rdata;
        held_rresp <= rresp;
    end

endmodule
