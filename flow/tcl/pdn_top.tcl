# ============================================================================
# pdn_top.tcl
# Top grid: strip rails, TopMetal1 and TopMetal2, partition joins
# ============================================================================

source flow/tcl/open.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails feed the strip and the channels. The TopMetal2 straps cross the whole
# die, over the partitions too, and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 60.00 -offset 20.00 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# A partition's supply pins are its TopMetal1 straps, which the TopMetal2
# straps above join with vias alone.
define_pdn_grid -macro -name partition -cells client_partition -voltage_domains CORE -halo 0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD -error_file $::env(OUT).VDD.rpt
check_power_grid -net VSS -error_file $::env(OUT).VSS.rpt

write_db $::env(OUT)
