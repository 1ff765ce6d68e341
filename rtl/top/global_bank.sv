// ============================================================================
// global_bank.sv
// Global registers and first register bus stop
// ============================================================================

module global_bank (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        bus_in_valid,
    input  logic        bus_in_write,
    input  logic [11:2] bus_in_address,
    input  logic [31:0] bus_in_wdata,
    input  logic [3:0]  bus_in_wstrb,
    output logic        bus_out_valid,
    output logic        bus_out_write,
    output logic [11:2] bus_out_address,
    output logic [31:0] bus_out_wdata,
    output logic [3:0]  bus_out_wstrb,
    output logic        bus_out_hit,
    output logic [31:0] bus_out_rdata,

    input  logic        in_frame,
    input  logic [6:0]  frame_offset,
    input  logic        time_valid,
    input  logic [19:0] time_count,
    input  logic        frame_lost,
    input  logic        mfas_error,
    input  logic        time_lost,
    input  logic        epoch_seen,
    input  logic        fas_error
);

    localparam logic [31:0] IDENTIFIER = 32'h444C_0101;
    localparam int          LAST_WORD  = 6;

    // decode
    logic [5:0]  word;
    logic        selected;
    logic        write_access;
    logic        read_access;
    logic [31:0] byte_mask;

    assign word = bus_in_address[7:2];
    assign selected = bus_in_valid && (bus_in_address[11:8] == 4'd0) && (word <= 6'(LAST_WORD));
    assign write_access = selected && bus_in_write;
    assign read_access = selected && !bus_in_write;
    assign byte_mask = {{8{bus_in_wstrb[3]}}, {8{bus_in_wstrb[2]}}, {8{bus_in_wstrb[1]}}, {8{bus_in_wstrb[0]}}};

    // registers
    logic [3:0]  line_sticky;
    logic [15:0] fas_errors;
    logic [31:0] scratch;
    logic [3:0]  sticky_events;
    logic [3:0]  sticky_clear;
    logic        counter_clear;

    assign sticky_events = {epoch_seen, time_lost, mfas_error, frame_lost};
    assign sticky_clear = (write_access && word == 6'd2) ? (bus_in_wdata[3:0] & byte_mask[3:0]) : 4'd0;
    assign counter_clear = write_access && (word == 6'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_sticky <= 4'd0;
            fas_errors <= 16'd0;
            scratch <= 32'd0;
        end else begin
            // an event beats a clearing write in the same cycle
            line_sticky <= sticky_events | (line_sticky & ~sticky_clear);

            if (counter_clear) begin
                fas_errors <= {15'd0, fas_error};
            end else if (fas_error && fas_errors != 16'hFFFF) begin
                fas_errors <= fas_errors + 16'd1;
            end

            if (write_access && word == 6'd6) begin
                scratch <= (scratch & ~byte_mask) | (bus_in_wdata & byte_mask);
            end
        end
    end

    // read
    logic [31:0] read_value;

    always_comb begin
        case (word)
            6'd0:    read_value = IDENTIFIER;
            6'd1:    read_value = {30'd0, time_valid, in_frame};
            6'd2:    read_value = {28'd0, line_sticky};
            6'd3:    read_value = {25'd0, frame_offset};
            6'd4:    read_value = {16'd0, fas_errors};
            6'd5:    read_value = {time_valid, 11'd0, time_count};
            6'd6:    read_value = scratch;
            default: read_value = 32'd0;
        endcase
    end

    // next stop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_out_valid <= 1'b0;
            bus_out_write <= 1'b0;
            bus_out_address <= '0;
            bus_out_wdata <= '0;
            bus_out_wstrb <= '0;
            bus_out_hit <= 1'b0;
            bus_out_rdata <= '0;
        end else begin
            bus_out_valid <= bus_in_valid;
            bus_out_write <= bus_in_write;
            bus_out_address <= bus_in_address;
            bus_out_wdata <= bus_in_wdata;
            bus_out_wstrb <= bus_in_wstrb;
            bus_out_hit <= selected;
            bus_out_rdata <= read_access ? read_value : 32'd0;
        end
    end

endmodule
