# ============================================================================
# demapper_eco.toml
# Sign-off of the demapper top after the revision 1.1 ECO
# ============================================================================

include = "signoff/demapper.limits.toml"
design  = "eco/design.json"
patience = 4

# Revision 1.1 is a functional ECO on the routed top of release 1.0, with
# the partitions, the pins, the outline and every placed cell of the top
# held (specification, section 5.4).

# clk_axi is clk_core divided by 2 in the chip's clock generator, with its
# rising edges on clk_core rising edges at the pins.
related_clocks = [["clk_core", "clk_axi"]]

# The synthesized patched RTL is the reference of the equivalence check.
[files]
synth = "build/demapper_eco/synth.v"
odb   = "build/demapper_eco/final.odb"
gds   = "build/demapper_eco/final.gds"

# Every start cell keeps its place, and the clock tree its cells, places
# and sinks, apart from the added registers, which hang on existing leaf
# nets. Sign-off leaves fill out of the comparison.
[frozen]
start  = "build/demapper/final.odb"
keep   = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["g_bank[*].u_bank.delay_short*", "g_bank[*].u_bank.sticky[7]*", "g_bank[*].u_bank.transit_base*",
          "g_bank[*].u_bank.transit_measured*", "g_bank[*].u_bank.transit_seen*", "g_bank[*].u_bank.delay_below_q*"]
reason = "the 200 registers that revision 1.1 adds are new sinks of existing clk_core leaf nets"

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

# The hardened partition, placed four times from one abstract, here the
# hand-off copy with its pins' antenna values.
[[macro]]
name = "client_partition"
lef  = "build/handoff/client_partition/client_partition.lef"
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
# Committed abstracts
# ----------------------------------------------------------------------------

# The LEF and Liberty views of the revision 1.1 top in views/rev1.1 are
# copies of the ECO's hand-off, which make signoff-eco builds first.
[[rebuilt]]
committed = "views/rev1.1/demapper*.l*"
built     = "build/handoff_eco/demapper/demapper*.l*"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# No start cell moves or goes, and the cells added stay within 1.5 times the
# growth of the synthesized netlist (11,238 to 12,770 cells, 1,532).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 2298

# Nets routed again stay within the nets whose connections change plus 1%
# of the start's 16,253 nets (163): in run E15, 2,246 nets in the patch and
# 24 in the routed repair round, so 2,433.
[[goal]]
figure = "nets_rerouted"
max    = 2433

# Slack at every mode and corner is at least release 1.0's (run R4) less
# 0.05 ns, and never negative.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.517

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min    = 0.237

[[goal]]
figure = "setup_slack_func_typ_1p20V_25C_ns"
min    = 1.176

[[goal]]
figure = "hold_slack_func_typ_1p20V_25C_ns"
min    = 0.129

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min    = 1.449

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.037

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min    = 21.163

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min    = 0.237

[[goal]]
figure = "setup_slack_shift_typ_1p20V_25C_ns"
min    = 22.188

[[goal]]
figure = "hold_slack_shift_typ_1p20V_25C_ns"
min    = 0.129

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min    = 22.640

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min    = 0.036
