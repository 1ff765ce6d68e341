# ============================================================================
# extract.tcl
# Extracted parasitics of a routed stage at both corners
# ============================================================================

source flow/tcl/open.tcl
source flow/tcl/corner_spef.tcl

extract_spef $::env(RCX_RULES) $::env(SPEF)
write_corner_spef $::env(SPEF) slow 1.12
write_corner_spef $::env(SPEF) fast 0.88
