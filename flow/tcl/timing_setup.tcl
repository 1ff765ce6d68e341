# ============================================================================
# timing_setup.tcl
# Slow corner, functional constraints and wire estimates
# ============================================================================

# The constraints read the corner's role as sign-off sets it.
set ::SIGNOFF_MODE   func
set ::SIGNOFF_ROLE   slow
set ::SIGNOFF_CORNER slow_1p08V_125C
source $::env(SDC)

# The scan enable is left free while the flow builds, so that repair buffers
# its net and later hold repair sees the shift paths. scan_mode stays at its
# functional value: it is static in every mode, and left free it opens false
# paths from a clk_core input through the reset bypass muxes into the
# clk_axi and clk_tref domains, which repair chases in vain. Reports keep the
# functional case analysis, as sign-off does.
if {$::env(SCAN_FREE)} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 2.0 -clock clk_core [get_ports scan_en]

    # The tester drives scan_en in phase with every clock, and the shift mode
    # times those paths at 40 ns. Timed from clk_core here, the enables of the
    # clk_axi and clk_tref flops would read as crossings of about -4 ns.
    set other_clocks [get_clocks -quiet {clk_axi clk_tref}]
    if {[llength $other_clocks] > 0} {
        set_false_path -from [get_ports scan_en] -to $other_clocks
    }
}

set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The platform estimates clock wires at 2.5 ohm and 0.14 fF a micron, about
# three times what extraction gives on the trunk, which runs on Metal4 and
# Metal5 at twice the width. The tap balance would take long trunk branches
# for slow ones, so clock wires are estimated as Metal5.
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
