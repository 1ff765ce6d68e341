# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source flow/tcl/open.tcl
source flow/tcl/timing_setup.tcl

# Buffers of the timing-driven passes are not kept, because repair after
# placement rebuilds them at legal sites.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

write_db $::env(OUT)
