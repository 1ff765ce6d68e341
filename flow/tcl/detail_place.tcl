# ============================================================================
# detail_place.tcl
# Port buffers, repair and legal placement
# ============================================================================

source flow/tcl/open.tcl
source flow/tcl/timing_setup.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Fanout repair builds its trees from the smallest buffer it may use. With
# sg13g2_buf_1 allowed, the enable trees of the buffer's write data became
# chains of ten buf_1 stages, which met timing here and missed by 0.4 ns
# once routed, so the trees take sg13g2_buf_2 and up.
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_design
unset_dont_use [get_lib_cells */sg13g2_buf_1]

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
