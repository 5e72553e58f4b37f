# ============================================================================
# limestone.toml  Sign-off configuration of the limestone level
# ============================================================================

include = "signoff/limestone.limits.toml"
name    = "limestone-$ir"
design  = "design.json"
patience = 4

# The static IR limit holds for two workloads, which are two variants of this
# configuration: the functional frame (the default) and the random-data shift
# of the scan run, chosen with
#   signoff run signoff/limestone.toml -D ir=shift -D ir_run=test=scan \
#     -D ir_from=shift_from_ns -D ir_to=shift_to_ns
# (make signoff runs both).
[vars]
ir      = "func"
ir_run  = "test=workload"
ir_from = "frame_from_ns"
ir_to   = "frame_to_ns"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/ihp-sg13g2/limestone/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/limestone/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/limestone/base/6_final.gds"

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------
[power]
mode     = "$ir"
workload = "$ir_run"
from_ns  = "$ir_from"
to_ns    = "$ir_to"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_cfg_n"]
modes  = ["func"]
reason = "reset pins enter through two-flop synchronizers of their own domain"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan_in reaches only scan data pins, which scan_en deselects in functional mode"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement, and functional mode holds test_mode and scan_en low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from a group's clk subtree to its clk_cfg subtree"
