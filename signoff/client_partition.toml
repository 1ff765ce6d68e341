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
