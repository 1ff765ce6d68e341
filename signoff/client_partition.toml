# ============================================================================
# client_partition.toml
# Sign-off configuration of the client partition
# ============================================================================

include = "signoff/client_partition.limits.toml"
design  = "designs/client_partition.json"

[files]
synth = "build/client_partition/synth.v"
odb   = "build/client_partition/final.odb"
gds   = "build/client_partition/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/client_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/client_partition_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The buffer SRAM is simulated by the bench's model of the kit macro, which
# also records each access for the latency figures.
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Pin budgets
# ----------------------------------------------------------------------------

# The partition's pins meet registers of the top through buffers only. The
# strip side takes 3.0 ns of each period, and the client outputs take the
# top's 3.7 ns and 0.5 ns for its north-channel buffer.
[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "trib_*"
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "time_*"
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "rst_core_n"
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "sts_*"
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "client_*"
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
