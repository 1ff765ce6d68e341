# ============================================================================
# demapper_shift.sdc
# Demapper top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives all three clock ports from one 25 MHz source.
create_clock -name clk_core -period 40.000 [get_ports clk_core]
create_clock -name clk_axi  -period 40.000 [get_ports clk_axi]
create_clock -name clk_tref -period 40.000 [get_ports clk_tref]

source constraints/long_life.sdc

# ----------------------------------------------------------------------------
# Scan controls and resets
# ----------------------------------------------------------------------------

# Shift mode: the tester holds scan_mode high, so every reset synchronizer
# passes its input through and the SRAM enables are held off.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester holds the three resets inactive.
set_case_analysis 1 [get_ports rst_core_n]
# Shift mode: as rst_core_n.
set_case_analysis 1 [get_ports rst_axi_n]
# Shift mode: as rst_core_n.
set_case_analysis 1 [get_ports rst_tref_n]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The chip drives every input through a buffer. The timing views are
# written without it, because the view would count the driver into each arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi  [at_mean_arrival clk_axi]
set tref [at_mean_arrival clk_tref]

# Chains take 40% of the shift period each way: 0 to 17 on clk_core, 18 on
# clk_axi, 19 on clk_tref.
foreach {first last clock} {0 17 core 18 18 axi 19 19 tref} {
    set chain_in {}
    set chain_out {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chain_in  [get_ports "scan_in\[$chain\]"]
        lappend chain_out [get_ports "scan_out\[$chain\]"]
    }
    set_input_delay  {*}[set $clock] -max 16.0 $chain_in
    set_input_delay  {*}[set $clock] -min 0.0  $chain_in
    set_output_delay {*}[set $clock] -max 16.0 $chain_out
    set_output_delay {*}[set $clock] -min 0.0  $chain_out
}

# The functional ports keep their functional budgets.
set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$core -max 3.4 [get_ports otu_data*]
set_input_delay  {*}$core -min 0.0 [get_ports otu_data*]
set_output_delay {*}$core -max 3.7 [get_ports client*]
set_output_delay {*}$core -min 0.0 [get_ports client*]
set_input_delay  {*}$axi  -max 6.0 $axi_inputs
set_input_delay  {*}$axi  -min 0.0 $axi_inputs
set_output_delay {*}$axi  -max 6.0 $axi_outputs
set_output_delay {*}$axi  -min 0.0 $axi_outputs
set_input_delay  {*}$tref -max 3.2 [get_ports tref_sync]
set_input_delay  {*}$tref -min 0.0 [get_ports tref_sync]
