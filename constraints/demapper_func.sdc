# ============================================================================
# demapper_func.sdc
# Demapper top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 7.470 [get_ports clk_core]

# The chip's clock generator divides clk_core by 2 with its rising edges on
# clk_core rising edges at the pins, so the ratio-2 paths are synchronous.
create_generated_clock -name clk_axi -source [get_ports clk_core] -edges {1 3 5} [get_ports clk_axi]

# The time reference is asynchronous to both. Only the network time
# crossings below join it to clk_core, each with its own bound, so any other
# path between them shows as a failure.
create_clock -name clk_tref -period 8.000 [get_ports clk_tref]

source constraints/long_life.sdc

# The chip delivers clk_core and clk_axi with up to 0.15 ns of skew of either
# sign at the pins, so it is added to both checks between the two clocks.
set pin_skew 0.15
set core_axi_setup [expr {$grade(setup_uncertainty) + $pin_skew}]
set core_axi_hold  [expr {$grade(hold_uncertainty) + $pin_skew}]
set_clock_uncertainty -setup $core_axi_setup -from clk_core -to clk_axi
set_clock_uncertainty -setup $core_axi_setup -from clk_axi -to clk_core
set_clock_uncertainty -hold  $core_axi_hold  -from clk_core -to clk_axi
set_clock_uncertainty -hold  $core_axi_hold  -from clk_axi -to clk_core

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

# Line input
set_input_delay  {*}$core -max 3.4 [get_ports otu_data*]
set_input_delay  {*}$core -min 0.0 [get_ports otu_data*]

# Clients
set_output_delay {*}$core -max 3.7 [get_ports client*]
set_output_delay {*}$core -min 0.0 [get_ports client*]

# AXI4-Lite
set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi -max 6.0 $axi_inputs
set_input_delay  {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 6.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Time reference
set_input_delay  {*}$tref -max 3.2 [get_ports tref_sync]
set_input_delay  {*}$tref -min 0.0 [get_ports tref_sync]

# Scan chains are idle in this mode and keep a budget on their own clocks:
# 0 to 17 on clk_core (0 to 15 run through the partitions), 18 on clk_axi and
# 19 on clk_tref.
foreach {first last clock} {0 17 core 18 18 axi 19 19 tref} {
    set chain_in {}
    set chain_out {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chain_in  [get_ports "scan_in\[$chain\]"]
        lappend chain_out [get_ports "scan_out\[$chain\]"]
    }
    set_input_delay  {*}[set $clock] -max 2.0 $chain_in
    set_input_delay  {*}[set $clock] -min 0.0 $chain_in
    set_output_delay {*}[set $clock] -max 2.0 $chain_out
    set_output_delay {*}[set $clock] -min 0.0 $chain_out
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is referred to the clock of its synchronizer, so that its paths
# count as constrained. The bound below replaces that clock's requirement.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_axi  [get_ports rst_axi_n]
set_input_delay 0.0 -clock clk_tref [get_ports rst_tref_n]

# The three resets are asynchronous to every clock, and each meets its own
# two-stage synchronizer first. A bound of 5 ns keeps every reset wire well
# inside one core period.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n rst_tref_n}]
# The synchronizers resolve any arrival of a reset, so hold is not checked.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n rst_tref_n}]

# ----------------------------------------------------------------------------
# Network time crossing
# ----------------------------------------------------------------------------

# Synthesis names a register after one of the nets that it drives, which for
# the outputs of the reference domain may be a net of the core side. The
# crossings are therefore named by their first core-side stage.
set first_stages {u_time.g_gray*.u_sync.stage1*/D u_time.u_sync_toggle.stage1*/D u_time.u_sync_reset.stage1*/D}
set captured {u_time.captured*/D}

# The Gray count, the epoch toggle and the reference domain's reset cross to
# clk_core through two-stage synchronizers. The bound holds clock-to-output
# and wire of each bit below 2 ns less setup, with clock latency left out,
# because with latency it would measure each bit against the insertion delay
# difference of two unrelated trees. The spread of the clock leaves makes up
# the rest of the Gray skew (specification, section 4.2).
set_max_delay 2.0 -ignore_clock_latency -from [get_clocks clk_tref] -to [get_pins $first_stages]
# The synchronizers resolve any arrival, so hold is not checked.
set_false_path -hold -from [get_clocks clk_tref] -to [get_pins $first_stages]

# The captured count is read only after the synchronized toggle has changed,
# at least two core cycles (14.94 ns) after its launch edge. One reference
# period as its bound leaves more than 6 ns for skew and setup.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_tref] -to [get_pins $captured]
# The captured count is stable whenever it is read, so hold is not checked.
set_false_path -hold -from [get_clocks clk_tref] -to [get_pins $captured]
