# ============================================================================
# detail_place.tcl
# Port buffers, repair and legal placement
# ============================================================================

source flow/tcl/open.tcl
source flow/tcl/timing_setup.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design

# Setup repair before the tree, with ideal clocks, sizes up the fanout trees
# that repair_design builds from small buffers.
repair_timing -setup -skip_last_gasp

# Soft blockages and density limits steer global placement only. The
# legalizer takes a density limit as a hard blockage and would empty the area
# under it, so both kinds are removed first.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers added here have no supply yet. The grid's connection rules are kept
# in the database.
global_connect

write_db $::env(OUT)
