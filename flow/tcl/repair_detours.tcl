# ============================================================================
# repair_detours.tcl
# Slew, capacitance and fanout repair after the detours
# ============================================================================

source flow/tcl/open_corners.tcl
set ::clock_tree_built 1
source flow/tcl/timing_setup.tcl
source flow/tcl/stage_report.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The detour buffers take loads off nets that the tree stage has already
# repaired, and the nets into them run the width of a band. This is the last
# change to the netlist before routing, apart from hold buffers and diodes.
# Functional mode holds scan_mode, which makes the reset bypass nets constant
# and hides them from repair, although sign-off checks their slew. It is
# freed for the electrical repair only.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]

# Sizing only, so that no new buffer lands across the column.
repair_timing -setup -skip_last_gasp -skip_buffering

# ----------------------------------------------------------------------------
# Legalize and write
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_report repair
write_db $::env(OUT)
