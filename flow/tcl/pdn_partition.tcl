# ============================================================================
# pdn_partition.tcl
# Partition grid: rails, TopMetal1 pins, Metal5 over SRAMs
# ============================================================================

source flow/tcl/open.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The SRAM array supply is tied to VDD, as the single supply of the partition.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps run the full height of the partition and are its
# supply pins, which the top joins from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 straps across their
# whole width. Metal5 straps run across each SRAM to cross them, and the
# TopMetal1 straps above feed the Metal5 straps.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 12.00 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD -error_file $::env(OUT).VDD.rpt
check_power_grid -net VSS -error_file $::env(OUT).VSS.rpt

write_db $::env(OUT)
