# ============================================================================
# client_partition_func.sdc
# Client partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 7.470 [get_ports clk_core]

source constraints/long_life.sdc

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# Functional mode: the tester is absent and holds both scan controls low.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan shift is off, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every partition pin is driven by a buffer of the top. The timing views are
# written without it, because the view would count the driver into each arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Pin budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Inputs and status outputs meet a register of the top's strip through
# buffers only. That side needs about 1.2 ns of clock-to-output and wire and
# 0.6 ns of skew, so 3.0 ns is given to it and the rest of the period here.
set strip_inputs [get_ports {rst_core_n trib_* time_* cfg_*}]
set_input_delay  {*}$core -max 3.0 $strip_inputs
set_input_delay  {*}$core -min 0.0 $strip_inputs
set_output_delay {*}$core -max 3.0 [get_ports sts_*]
set_output_delay {*}$core -min 0.0 [get_ports sts_*]

# Client outputs leave the chip through one buffer of the top in the north
# channel, so they take the top's 3.7 ns and 0.5 ns for that buffer.
set_output_delay {*}$core -max 4.2 [get_ports client_*]
set_output_delay {*}$core -min 0.0 [get_ports client_*]

# Chains run to the top's scan ports through buffers of the strip.
set_input_delay  {*}$core -max 3.0 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 3.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
