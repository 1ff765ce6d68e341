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

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------

# Each build plants its fault in the copy's built files, and each command is
# the check as make signoff runs it, with its reports under build/faults.

[[fault]]
name    = "trunk_on_metal3"
build   = "openroad -python -exit -threads 1 tests/faults/trunk_on_metal3.py"
command = "make -f scripts/Makefile.checks trunk LEVEL=client_partition CHECKS_OUT=build/faults/trunk_on_metal3 THREADS=1"
says    = "TRUNK FAIL"
needs   = ["build/client_partition/final.odb"]

[[fault]]
name    = "utilization_over_target"
build   = "openroad -python -exit -threads 1 tests/faults/utilization_over_target.py"
command = "make -f scripts/Makefile.checks floorplan LEVEL=client_partition CHECKS_OUT=build/faults/utilization_over_target THREADS=1"
says    = "FAIL  utilization"
needs   = ["build/client_partition/final.odb"]

[[fault]]
name    = "hold_buffer_flood"
build   = "openroad -python -exit -threads 1 tests/faults/hold_buffer_flood.py"
command = "make -f scripts/Makefile.checks hold-buffers LEVEL=client_partition CHECKS_OUT=build/faults/hold_buffer_flood THREADS=1"
says    = "HOLD BUFFERS FAIL"
needs   = ["build/client_partition/final.odb"]

[[fault]]
name    = "tmr_lost_copy"
build   = "openroad -python -exit -threads 1 tests/faults/tmr_lost_copy.py"
command = "make -f scripts/Makefile.checks tmr LEVEL=client_partition CHECKS_OUT=build/faults/tmr_lost_copy THREADS=1"
says    = "copies 02 only"
needs   = ["build/client_partition/final.odb"]

[[fault]]
name    = "tmr_copies_touch"
build   = "openroad -python -exit -threads 1 tests/faults/tmr_copies_touch.py"
command = "make -f scripts/Makefile.checks tmr LEVEL=client_partition CHECKS_OUT=build/faults/tmr_copies_touch THREADS=1"
says    = "FAIL  the copies of every bit"
needs   = ["build/client_partition/final.odb"]

[[fault]]
name    = "scan_enable_tied_low"
build   = "openroad -python -exit -threads 1 tests/faults/scan_enable_tied_low.py"
command = "make -f scripts/Makefile.checks scan-shift LEVEL=client_partition CHECKS_OUT=build/faults/scan_enable_tied_low"
says    = "SCAN SHIFT FAIL"
needs   = ["build/client_partition/final.odb"]

# The clock tree check reads the netlist and parasitics that sign-off wrote
# for this level. A release run's copy holds the hand-off package but not
# sign-off's own outputs, so the build takes them from the hand-off.
[[fault]]
name    = "clock_root_weak"
build   = "python3 tests/faults/stage_signoff_views.py client_partition && python3 tests/faults/clock_root_weak.py"
command = "python3 tests/faults/stage_signoff_views.py client_partition && make -f scripts/Makefile.checks clock-tree LEVEL=client_partition CHECKS_OUT=build/faults/clock_root_weak THREADS=2"
says    = "CLOCK TREE FAIL"
needs   = ["build/handoff/client_partition/client_partition.v",
           "build/handoff/client_partition/client_partition_slow.spef",
           "build/handoff/client_partition/client_partition_typ.spef",
           "build/handoff/client_partition/client_partition_fast.spef"]
release = true

# ----------------------------------------------------------------------------
# Committed abstracts
# ----------------------------------------------------------------------------

# The LEF and Liberty views in views/ are copies of the hand-off's, which
# make signoff builds before it runs this configuration.
[[rebuilt]]
committed = "views/client_partition*.l*"
built     = "build/handoff/client_partition/client_partition*.l*"
