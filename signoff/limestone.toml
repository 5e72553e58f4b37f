# ============================================================================
# limestone.toml  Sign-off configuration of the limestone level
# ============================================================================

include = "signoff/limestone.limits.toml"
name    = "limestone-$ir"
design  = "design.json"
patience = 4

# Related clocks
# clk_cfg is divided from clk outside the block with its rising edges on every
# second rising edge of clk, and the tester drives the four scan clocks at
# fixed offsets, aligned in capture (specification, sections 10.1 and 10.2).
# The constraints time each set together, single-cycle.
related_clocks = [["clk", "clk_cfg"], ["clk_scan0", "clk_scan1", "clk_scan2", "clk_scan3"]]

# The static IR limit holds for two workloads, which are two variants of this
# configuration: the functional frame (the default) and the random-data shift
# of the scan run, chosen with
#   signoff run signoff/limestone.toml -D ir=shift -D ir_run=test=scan \
#     -D ir_from=shift_from_ns -D ir_to=shift_to_ns
# (make signoff runs both).
#
# The final database is the flow's own (variant base) or that of the
# post-route repair (-D final=eco) or of the timing ECO on its result
# (-D final=teco, which make signoff passes by default).
[vars]
final   = "base"
ir      = "func"
ir_run  = "test=workload"
ir_from = "frame_from_ns"
ir_to   = "frame_to_ns"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/ihp-sg13g2/limestone/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/limestone/$final/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/limestone/$final/6_final.gds"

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

# In shift every flip-flop takes its scan input, and no chain crosses a
# group, so a path between two groups carries no shift data. shift.sdc bounds
# those paths at 30 ns and does not check hold on them (its paths between
# scan groups), which leaves the four scan clocks untimed together in shift.
[[crossing]]
scheme = "other"
from   = ["*"]
modes  = ["shift"]
reason = "shift: scan_en high selects every flip-flop's scan input and no chain crosses a group, so paths between scan groups carry no shift data; shift.sdc bounds them at 30 ns without hold"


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

[[allow]]
what   = "unread_input"
names  = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_arprot", "cfg_awprot"]
reason = "AXI4-Lite byte offsets inside a 32-bit register and the protection bits, which the register file does not read (interface, section 3.1)"

[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, so the low response bit is always 0 (interface, section 1.5)"
