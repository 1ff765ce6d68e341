# ============================================================================
# final.tcl
# Fill, final views, extraction and timing
# ============================================================================

source flow/tcl/open_corners.tcl
set ::clock_tree_built 1
source flow/tcl/timing_setup.tcl
source flow/tcl/stage_report.tcl
source flow/tcl/corner_spef.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells only: the decap cells' Metal1 can break spacing to the wires
# that are already routed.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(OUT)
write_def $::env(DEF)
write_verilog $::env(NETLIST)

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_spef $::env(RCX_RULES) $::env(SPEF)
read_spef -corner slow [write_corner_spef $::env(SPEF) slow 1.12]
read_spef -corner fast [write_corner_spef $::env(SPEF) fast 0.88]

stage_report final
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
