# ============================================================================
# demapper.toml
# Sign-off configuration of the demapper top level
# ============================================================================

include = "signoff/demapper.limits.toml"
design  = "design.json"
patience = 4

# clk_axi is clk_core divided by 2 in the chip's clock generator, with its
# rising edges on clk_core rising edges at the pins.
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/demapper/synth.v"
odb   = "build/demapper/final.odb"
gds   = "build/demapper/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/demapper_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/demapper_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# The hardened partition, placed four times from one abstract. The top's
# flow and antenna check read it with each input's gate area less the
# partition's own wire at the pin over the limit, so that the ratio of the
# top's wire there counts the partition's wire too (integration notes,
# section 11.2).
[[macro]]
name = "client_partition"
lef  = "build/client_partition/client_partition_antenna.lef"
gds  = "build/client_partition/final.gds"
lib  = { slow = "build/client_partition/client_partition_slow.lib", typical = "build/client_partition/client_partition_typ.lib", fast = "build/client_partition/client_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Clocks, crossings and scan
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_axi_n"]
reason = "outside resets, asynchronous to the clocks that take them"

# The reference reset asserts at once and is released on clk_tref
# (interface, section 4).
[[crossing]]
scheme = "reset"
from   = ["rst_tref_n"]
to     = ["u_reset_tref.stage1_n", "u_reset_tref.stage2_n"]
reason = "outside reset, asserted asynchronously and released through two clk_tref stages"

# Network time crosses from clk_tref as a Gray count, a toggle and the
# reference reset, each through two clk_core stages (specification,
# section 4.1).
[[crossing]]
scheme = "synchroniser"
from   = ["reference_toggle", "u_time.g_gray[*].u_sync.d", "u_reset_tref.stage2_n"]
reason = "Gray count changes one bit a clk_tref edge; the toggle and the reset are single bits"

[[crossing]]
scheme = "qualified"
from   = ["reference_captured"]
to     = ["u_time.captured"]
reason = "count held from one tref_sync pulse to the next, read after the synchronized toggle has changed"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 10

# Scan ports are idle in the functional mode and keep a short budget there.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In the shift mode the functional ports keep their functional budgets, and
# the chains take 40% of the 40 ns shift period each way.
[[timing.port]]
name      = "otu_*"
modes     = ["shift"]
input_ns  = [0.0, 3.4]

[[timing.port]]
name      = "client*"
modes     = ["shift"]
output_ns = [0.0, 3.7]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = "tref_sync"
modes     = ["shift"]
input_ns  = [0.0, 3.2]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 is always 0 (interface, section 2.3)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words and address bits 1 and 0 are ignored (interface, section 2.3)"

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------

# Each build plants its fault in the copy's built files or RTL, and each
# command is the check as make signoff runs it, with its reports under
# build/faults.

[[fault]]
name    = "trunk_rule_dropped"
build   = "openroad -python -exit -threads 1 tests/faults/trunk_rule_dropped.py"
command = "make -f scripts/Makefile.checks trunk LEVEL=demapper CHECKS_OUT=build/faults/trunk_rule_dropped THREADS=1"
says    = "without the trunk rule"
needs   = ["build/demapper/final.odb"]

[[fault]]
name    = "partition_moved_east"
build   = "openroad -python -exit -threads 1 tests/faults/partition_moved_east.py"
command = "make -f scripts/Makefile.checks floorplan LEVEL=demapper CHECKS_OUT=build/faults/partition_moved_east THREADS=1"
says    = "FAIL  no channel is wider than 40 um"
needs   = ["build/demapper/final.odb"]

[[fault]]
name    = "axi_response_unreset"
build   = "python3 tests/faults/axi_response_unreset.py"
command = "make -f scripts/Makefile.checks reset-xcheck LEVEL=demapper CHECKS_OUT=build/faults/axi_response_unreset"
says    = "RESET XCHECK FAIL"

# The flat checks read the netlists and parasitics that sign-off wrote for
# both levels. A release run's copy holds the hand-off package but not
# sign-off's own outputs, so the build takes them from the hand-off.
[[fault]]
name    = "hold_fixes_lost"
build   = "python3 tests/faults/stage_signoff_views.py client_partition demapper && python3 tests/faults/hold_fixes_lost.py"
command = "python3 tests/faults/stage_signoff_views.py client_partition demapper && make -f scripts/Makefile.checks flat-timing LEVEL=demapper CHECKS_OUT=build/faults/hold_fixes_lost THREADS=2"
says    = "FLAT TIMING FAIL"
needs   = ["build/handoff/client_partition/client_partition.v",
           "build/handoff/client_partition/client_partition_slow.spef",
           "build/handoff/client_partition/client_partition_typ.spef",
           "build/handoff/client_partition/client_partition_fast.spef",
           "build/handoff/demapper/demapper.v",
           "build/handoff/demapper/demapper_slow.spef",
           "build/handoff/demapper/demapper_typ.spef",
           "build/handoff/demapper/demapper_fast.spef"]
release = true

[[fault]]
name    = "clock_center_weak"
build   = "python3 tests/faults/stage_signoff_views.py client_partition demapper && python3 tests/faults/clock_center_weak.py"
command = "python3 tests/faults/stage_signoff_views.py client_partition demapper && make -f scripts/Makefile.checks clock-tree LEVEL=demapper CHECKS_OUT=build/faults/clock_center_weak THREADS=2"
says    = "CLOCK TREE FAIL"
needs   = ["build/handoff/client_partition/client_partition.v",
           "build/handoff/client_partition/client_partition_slow.spef",
           "build/handoff/client_partition/client_partition_typ.spef",
           "build/handoff/client_partition/client_partition_fast.spef",
           "build/handoff/demapper/demapper.v",
           "build/handoff/demapper/demapper_slow.spef",
           "build/handoff/demapper/demapper_typ.spef",
           "build/handoff/demapper/demapper_fast.spef"]
release = true

# ----------------------------------------------------------------------------
# Committed abstracts
# ----------------------------------------------------------------------------

# The LEF and Liberty views in views/ are copies of the hand-off's, which
# make signoff builds before it runs this configuration.
[[rebuilt]]
committed = "views/demapper*.l*"
built     = "build/handoff/demapper/demapper*.l*"
