# ============================================================================
# client_partition_shift.sdc
# Client partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 40.000 [get_ports clk_core]

source constraints/long_life.sdc

# ----------------------------------------------------------------------------
# Scan controls and reset
# ----------------------------------------------------------------------------

# Shift mode: the tester holds scan_mode high, so every reset synchronizer
# passes its input through and the SRAM enables are held off.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester holds the resets inactive, and the top passes
# rst_core_n through while scan_mode is high.
set_case_analysis 1 [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Pin budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Chains take 40% of the shift period each way.
set_input_delay  {*}$core -max 16.0 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0  [get_ports scan_in*]
set_output_delay {*}$core -max 16.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0  [get_ports scan_out*]

# The functional pins keep their functional budgets.
set strip_inputs [get_ports {trib_* time_* cfg_*}]
set_input_delay  {*}$core -max 3.0 $strip_inputs
set_input_delay  {*}$core -min 0.0 $strip_inputs
set_output_delay {*}$core -max 3.0 [get_ports sts_*]
set_output_delay {*}$core -min 0.0 [get_ports sts_*]
set_output_delay {*}$core -max 4.2 [get_ports client_*]
set_output_delay {*}$core -min 0.0 [get_ports client_*]
