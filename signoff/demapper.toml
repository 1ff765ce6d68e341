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

# The hardened partition, placed four times from one abstract.
[[macro]]
name = "client_partition"
lef  = "build/client_partition/client_partition.lef"
gds  = "build/client_partition/final.gds"
lib  = { slow = "build/client_partition/client_partition_slow.lib", typical = "build/client_partition/client_partition_typ.lib", fast = "build/client_partition/client_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Clocks, crossings and scan
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["tref_sync", "rst_core_n", "rst_axi_n", "rst_tref_n"]
reason = "outside pins asynchronous to the clocks that take them"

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
