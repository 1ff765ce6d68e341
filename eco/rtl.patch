--- a/rtl/top/client_bank.sv
+++ b/rtl/top/client_bank.sv
@@ -139,18 +139,72 @@
         end
     end
 
+    // Delay margin (revision 1.1). The bank samples TRANSIT into a register
+    // of its own, and the rules read that copy. The comparison with DELAY is
+    // registered too, because TRANSIT comes late from the partition's pins
+    // and a 24-bit compare after it misses the period, and the measured flag
+    // is taken from its register, so that both read the same copy. TRANSIT
+    // counts as measured once the copy holds a value other than the one that it held in the
+    // last core cycle with enable at 0: transit_base follows the copy while
+    // enable is 0 and holds while it is 1. delay_short is 1 while enable is
+    // 1, TRANSIT has been measured and DELAY < TRANSIT + 521 ns, that is, a
+    // fill target (D - T) x 2.4576 / 128 below 10 words (specification,
+    // section 6.8).
+    logic [22:0] transit_seen;
+    logic [22:0] transit_base;
+    logic        transit_measured;
+    logic        measured_now;
+    logic [23:0] margin_less_one;
+    logic        delay_below;
+    logic        delay_below_q;
+    logic        delay_short;
+    logic        delay_short_next;
+
+    // D - T - 1, as D plus the complement of T, on a prefix adder, so that
+    // D < T + 521 is D - T - 1 < 520.
+    prefix_adder #(
+        .WIDTH (24)
+    ) u_margin (
+        .a   ({1'b0, cfg_delay}),
+        .b   (~{1'b0, transit_seen}),
+        .sum (margin_less_one)
+    );
+
+    assign measured_now     = transit_measured || (transit_seen != transit_base);
+    assign delay_below      = margin_less_one[23] || (margin_less_one[22:10] == 13'd0 && margin_less_one[9:0] < 10'd520);
+    assign delay_short_next = cfg_enable && transit_measured && delay_below_q;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            transit_seen     <= 23'd0;
+            delay_below_q    <= 1'b0;
+            transit_base     <= 23'd0;
+            transit_measured <= 1'b0;
+            delay_short      <= 1'b0;
+        end else begin
+            transit_seen  <= sts_transit;
+            delay_below_q <= delay_below;
+            if (!cfg_enable) begin
+                transit_base <= transit_seen;
+            end
+            transit_measured <= cfg_enable && measured_now;
+            delay_short      <= delay_short_next;
+        end
+    end
+
     // sticky status
-    logic [6:0] sticky;
-    logic [6:0] sticky_events;
-    logic [6:0] sticky_clear;
+    logic [7:0] sticky;
+    logic [7:0] sticky_events;
+    logic [7:0] sticky_clear;
 
-    assign sticky_events = {sts_holdover_entered, sts_frequency_disagree, sts_integrator_disagree,
+    assign sticky_events = {delay_short_next && !delay_short,
+                            sts_holdover_entered, sts_frequency_disagree, sts_integrator_disagree,
                             sts_replacement_sent, sts_gmp_crc_error, sts_timestamp_missing, sts_frame_lost};
-    assign sticky_clear = (write_access && word == 6'd7) ? write_value[6:0] : 7'd0;
+    assign sticky_clear = (write_access && word == 6'd7) ? write_value[7:0] : 8'd0;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            sticky <= 7'd0;
+            sticky <= 8'd0;
         end else begin
             // an event beats a clearing write in the same cycle
             sticky <= sticky_events | (sticky & ~sticky_clear);
@@ -167,8 +221,8 @@
             6'd2:    read_value = cfg_nominal_freq;
             6'd3:    read_value = {24'd0, cfg_ki_shift, cfg_kp_shift};
             6'd4:    read_value = {24'd0, cfg_fill_window};
-            6'd6:    read_value = {28'd0, sts_fill_alarm, sts_holdover, sts_loop_locked, sts_frame_lock};
-            6'd7:    read_value = {25'd0, sticky};
+            6'd6:    read_value = {27'd0, delay_short, sts_fill_alarm, sts_holdover, sts_loop_locked, sts_frame_lock};
+            6'd7:    read_value = {24'd0, sticky};
             6'd8:    read_value = {11'd0, sts_cnd, 2'd0, sts_cm};
             6'd9:    read_value = {23'd0, sts_fill};
             6'd10:   read_value = sts_freq;
--- a/rtl/top/global_bank.sv
+++ b/rtl/top/global_bank.sv
@@ -31,7 +31,7 @@
     input  logic        fas_error
 );
 
-    localparam logic [31:0] IDENTIFIER = 32'h444C_0100;
+    localparam logic [31:0] IDENTIFIER = 32'h444C_0101;
     localparam int          LAST_WORD  = 6;
 
     // decode
