# ============================================================================
# backend.mk  Clock tree, routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree as well, so leaves take clusters
# of 8 and the trunk gets a buffer every 100 um.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts_sram_detach.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts_repair.tcl

# Port budgets count from the built tree, so timing is repaired in the hook
# once the constraints are read again. The SRAMs' clocks lead their own
# registers by SRAM_CLOCK_LEAD ns.
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE          = $(PROJECT_ROOT)/constraints/func.sdc
export SRAM_CLOCK_LEAD        = 0.5
export SETUP_SLACK_MARGIN     = 0.1
export HOLD_SLACK_MARGIN      = 0.03

# Run r10's sign-off found 345 slew and 89 capacitance misses on nets that
# the repair had sized by estimates, worst on size-1 placement buffers with 16
# loads. Every repair_design from placement on keeps 20% in hand on both.
export CAP_MARGIN             = 20
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The stock antenna repair has no margin, so the hook after global routing
# repairs instead.
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/route_repair.tcl
export SKIP_ANTENNA_REPAIR    = 1
export ANTENNA_RATIO_MARGIN   = 30

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Run r09 went from 36,149 violations to 97 in six iterations (70 minutes),
# then spent 17 minutes an iteration on one worker in the die table's cluster
# of lane clock gates and 16x clock buffers. From r11 the lane clock nets
# route without the non-default rule that crowded that cluster, and routing
# runs on to iteration 12 so that it ends clean. Antennas are repaired again
# after detailed routing, with diodes, and the touched nets routed again.
export DETAILED_ROUTE_END_ITERATION = 12
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# ----------------------------------------------------------------------------
# Fill and final stage
# ----------------------------------------------------------------------------
# Plain fill only, because the kit's decap cells break M1.b next to routed
# Metal1.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
