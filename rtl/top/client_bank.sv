// ============================================================================
// client_bank.sv
// Client registers and register bus stop
// ============================================================================

module client_bank #(
    parameter int CLIENT = 0
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        bus_in_valid,
    input  logic        bus_in_write,
    input  logic [11:2] bus_in_address,
    input  logic [31:0] bus_in_wdata,
    input  logic [3:0]  bus_in_wstrb,
    input  logic        bus_in_hit,
    input  logic [31:0] bus_in_rdata,
    output logic        bus_out_valid,
    output logic        bus_out_write,
    output logic [11:2] bus_out_address,
    output logic [31:0] bus_out_wdata,
    output logic [3:0]  bus_out_wstrb,
    output logic        bus_out_hit,
    output logic [31:0] bus_out_rdata,

    input  logic        return_in_valid,
    input  logic        return_in_write,
    input  logic        return_in_hit,
    input  logic [31:0] return_in_data,
    output logic        return_out_valid,
    output logic        return_out_write,
    output logic        return_out_hit,
    output logic [31:0] return_out_data,

    output logic        cfg_enable,
    output logic        cfg_loop_enable,
    output logic [22:0] cfg_delay,
    output logic [31:0] cfg_nominal_freq,
    output logic [3:0]  cfg_kp_shift,
    output logic [3:0]  cfg_ki_shift,
    output logic [7:0]  cfg_fill_window,
    output logic        cfg_inject,
    output logic        cfg_inject_target,
    output logic [1:0]  cfg_inject_copy,
    output logic [4:0]  cfg_inject_bit,

    input  logic        sts_frame_lock,
    input  logic        sts_loop_locked,
    input  logic        sts_holdover,
    input  logic        sts_fill_alarm,
    input  logic        sts_frame_lost,
    input  logic        sts_timestamp_missing,
    input  logic        sts_gmp_crc_error,
    input  logic        sts_replacement_sent,
    input  logic        sts_integrator_disagree,
    input  logic        sts_frequency_disagree,
    input  logic        sts_holdover_entered,
    input  logic [13:0] sts_cm,
    input  logic [4:0]  sts_cnd,
    input  logic [8:0]  sts_fill,
    input  logic [31:0] sts_freq,
    input  logic [15:0] sts_phase_error,
    input  logic [22:0] sts_transit
);

    localparam logic [3:0] PAGE      = 4'(CLIENT + 1);
    localparam int         LAST_WORD = 12;

    // decode
    logic [5:0]  word;
    logic        selected;
    logic        write_access;
    logic        read_access;
    logic [31:0] byte_mask;
    logic [31:0] write_value;

    assign word = bus_in_address[7:2];
    assign selected = bus_in_valid && (bus_in_address[11:8] == PAGE) && (word <= 6'(LAST_WORD));
    assign write_access = selected && bus_in_write;
    assign read_access = selected && !bus_in_write;
    assign byte_mask = {{8{bus_in_wstrb[3]}}, {8{bus_in_wstrb[2]}}, {8{bus_in_wstrb[1]}}, {8{bus_in_wstrb[0]}}};
    assign write_value = bus_in_wdata & byte_mask;

    // configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_loop_enable <= 1'b1;
            cfg_delay <= 23'h00C350;
            cfg_nominal_freq <= 32'h757E_FA3D;
            cfg_kp_shift <= 4'h9;
            cfg_ki_shift <= 4'h6;
            cfg_fill_window <= 8'h30;
        end else if (write_access) begin
            case (word)
                6'd0: begin
                    cfg_enable <= (cfg_enable & ~byte_mask[0]) | write_value[0];
                    cfg_loop_enable <= (cfg_loop_enable & ~byte_mask[1]) | write_value[1];
                end
                6'd1: begin
                    cfg_delay <= (cfg_delay & ~byte_mask[22:0]) | write_value[22:0];
                end
                6'd2: begin
                    cfg_nominal_freq <= (cfg_nominal_freq & ~byte_mask) | write_value;
                end
                6'd3: begin
                    cfg_kp_shift <= (cfg_kp_shift & ~byte_mask[3:0]) | write_value[3:0];
                    cfg_ki_shift <= (cfg_ki_shift & ~byte_mask[7:4]) | write_value[7:4];
                end
                6'd4: begin
                    cfg_fill_window <= (cfg_fill_window & ~byte_mask[7:0]) | write_value[7:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Inject needs bit 31 with its byte strobe. The fields are taken from
    // the same write whatever their strobes.
    logic inject_go;

    assign inject_go = write_access && (word == 6'd5) && bus_in_wstrb[3] && bus_in_wdata[31];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_inject <= 1'b0;
            cfg_inject_target <= 1'b0;
            cfg_inject_copy <= 2'd0;
            cfg_inject_bit <= 5'd0;
        end else begin
            cfg_inject <= inject_go;
            if (inject_go) begin
                cfg_inject_target <= bus_in_wdata[0];
                cfg_inject_copy <= bus_in_wdata[2:1];
                cfg_inject_bit <= bus_in_wdata[12:8];
            end
        end
    end

    // Delay margin (revision 1.1). The bank samples TRANSIT into a register
    // of its own, and the rules read that copy. The comparison with DELAY is
    // registered too, because TRANSIT comes late from the partition's pins
    // and a 24-bit compare after it misses the period, and the measured flag
    // is taken from its register, so that both read the same copy. TRANSIT
    // counts as measured once the copy holds a value other than the one that it held in the
    // last core cycle with enable at 0: transit_base follows the copy while
    // enable is 0 and holds while it is 1. delay_short is 1 while enable is
    // 1, TRANSIT has been measured and DELAY < TRANSIT + 521 ns, that is, a
    // fill target (D - T) x 2.4576 / 128 below 10 words (specification,
    // section 6.8).
    logic [22:0] transit_seen;
    logic [22:0] transit_base;
    logic        transit_measured;
    logic        measured_now;
    logic [23:0] margin_less_one;
    logic        delay_below;
    logic        delay_below_q;
    logic        delay_short;
    logic        delay_short_next;

    // D - T - 1, as D plus the complement of T, on a prefix adder, so that
    // D < T + 521 is D - T - 1 < 520.
    prefix_adder #(
        .WIDTH (24)
    ) u_margin (
        .a   ({1'b0, cfg_delay}),
        .b   (~{1'b0, transit_seen}),
        .sum (margin_less_one)
    );

    assign measured_now     = transit_measured || (transit_seen != transit_base);
    assign delay_below      = margin_less_one[23] || (margin_less_one[22:10] == 13'd0 && margin_less_one[9:0] < 10'd520);
    assign delay_short_next = cfg_enable && transit_measured && delay_below_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transit_seen     <= 23'd0;
            delay_below_q    <= 1'b0;
            transit_base     <= 23'd0;
            transit_measured <= 1'b0;
            delay_short      <= 1'b0;
        end else begin
            transit_seen  <= sts_transit;
            delay_below_q <= delay_below;
            if (!cfg_enable) begin
                transit_base <= transit_seen;
            end
            transit_measured <= cfg_enable && measured_now;
            delay_short      <= delay_short_next;
        end
    end

    // sticky status
    logic [7:0] sticky;
    logic [7:0] sticky_events;
    logic [7:0] sticky_clear;

    assign sticky_events = {delay_short_next && !delay_short,
                            sts_holdover_entered, sts_frequency_disagree, sts_integrator_disagree,
                            sts_replacement_sent, sts_gmp_crc_error, sts_timestamp_missing, sts_frame_lost};
    assign sticky_clear = (write_access && word == 6'd7) ? write_value[7:0] : 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= 8'd0;
        end else begin
            // an event beats a clearing write in the same cycle
            sticky <= sticky_events | (sticky & ~sticky_clear);
        end
    end

    // read
    logic [31:0] read_value;

    always_comb begin
        case (word)
            6'd0:    read_value = {30'd0, cfg_loop_enable, cfg_enable};
            6'd1:    read_value = {9'd0, cfg_delay};
            6'd2:    read_value = cfg_nominal_freq;
            6'd3:    read_value = {24'd0, cfg_ki_shift, cfg_kp_shift};
            6'd4:    read_value = {24'd0, cfg_fill_window};
            6'd6:    read_value = {27'd0, delay_short, sts_fill_alarm, sts_holdover, sts_loop_locked, sts_frame_lock};
            6'd7:    read_value = {24'd0, sticky};
            6'd8:    read_value = {11'd0, sts_cnd, 2'd0, sts_cm};
            6'd9:    read_value = {23'd0, sts_fill};
            6'd10:   read_value = sts_freq;
            6'd11:   read_value = {16'd0, sts_phase_error};
            6'd12:   read_value = {9'd0, sts_transit};
            default: read_value = 32'd0;
        endcase
    end

    // next stop east and the return stage west
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_out_valid <= 1'b0;
            bus_out_write <= 1'b0;
            bus_out_address <= '0;
            bus_out_wdata <= '0;
            bus_out_wstrb <= '0;
            bus_out_hit <= 1'b0;
            bus_out_rdata <= '0;
            return_out_valid <= 1'b0;
            return_out_write <= 1'b0;
            return_out_hit <= 1'b0;
            return_out_data <= '0;
        end else begin
            bus_out_valid <= bus_in_valid;
            bus_out_write <= bus_in_write;
            bus_out_address <= bus_in_address;
            bus_out_wdata <= bus_in_wdata;
            bus_out_wstrb <= bus_in_wstrb;
            bus_out_hit <= bus_in_hit | selected;
            bus_out_rdata <= bus_in_rdata | (read_access ? read_value : 32'd0);
            return_out_valid <= return_in_valid;
            return_out_write <= return_in_write;
            return_out_hit <= return_in_hit;
            return_out_data <= return_in_data;
        end
    end

endmodule
