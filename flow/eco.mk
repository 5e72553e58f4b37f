# ============================================================================
# eco.mk  Post-route repair as a flow variant
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    ?= $(PROJECT_ROOT)/build/flow

# ----------------------------------------------------------------------------
# Source and variant
# ----------------------------------------------------------------------------
# The repair reads the routed database of one variant of WORK_HOME and
# writes 6_1_fill.odb of another, from which the flow's final report and GDS
# steps build that variant's 6_final.
ECO_CONFIG     ?= $(PROJECT_ROOT)/flow/config.mk
ECO_DESIGN     ?= limestone
ECO_BASE       ?= base
ECO_VARIANT    ?= eco
ECO_SOURCE     ?= $(WORK_HOME)/results/ihp-sg13g2/$(ECO_DESIGN)/$(ECO_BASE)
ECO_SOURCE_ODB ?= $(ECO_SOURCE)/6_final.odb
ECO_SOURCE_SDC ?= $(ECO_SOURCE)/6_final.sdc
ECO_SOURCE_DRC ?= $(WORK_HOME)/reports/ihp-sg13g2/$(ECO_DESIGN)/$(ECO_BASE)/5_route_drc.rpt

# ----------------------------------------------------------------------------
# Modes, corners and rounds
# ----------------------------------------------------------------------------
# The first mode is the main one, where setup is repaired. Each mode's
# constraints lie beside TREE_SDC_FILE. The corner factors (resistance,
# coupling, ground capacitance) are those of the hand-off SPEF
# (flow/views.mk).
ECO_MODES          ?= func shift capture
ECO_RC_FACTORS     ?= slow $(slow_RC) fast $(fast_RC)
ECO_ANTENNA_ROUNDS ?= 3

# Functional setup slack (ns) below which the shift and capture rounds leave
# a net alone, and the slow-corner slew (ns) above which a clock net gets a
# clock buffer near its sinks farther than ECO_CLOCK_NEAR (um) from the
# driver. The sign-off limit on clock slew is 0.15 ns at the typical corner;
# the one net over it on run r12 read 0.869 ns at the slow corner, and the
# next 0.362 ns. A threshold of 0.4 ns left 315 ps at typical on r12's
# repaired database and run r14's sign-off read 213 ps at typical on a net
# under it. sg13g2_buf_16's output transition at the slow corner is about
# 1.5 times the typical one (the kit's Liberty tables), so 0.15 ns at
# typical reads about 0.23 ns at slow; the threshold keeps a margin below.
ECO_GUARD_SETUP    ?= 0.75
# The same for the test-mode rounds of the passes after the first, four
# delay cells at slow (flow/eco.tcl gives the reason)
ECO_GUARD_LATER    ?= 3.0
# Hold slack that the repair rounds keep (ns). Run r16's rounds kept 0.03 ns
# and its last capture round ended at -0.005 ns on the extraction of its own
# routed result, since the nets that a pass changes are repaired on
# placement estimates.
ECO_HOLD_MARGIN    ?= 0.05
ECO_CLOCK_SLEW     ?= 0.2
ECO_CLOCK_NEAR     ?= 60
ECO_CLOCK_BUFFER   ?= sg13g2_buf_16

# Longest wire (um) that the repair leaves unbuffered (none when empty;
# flow/eco.tcl gives the reason), and the cell that buffers a port
ECO_MAX_WIRE_LENGTH ?=
# A group's free registers later than its gated ones by more than
# ECO_FREE_LATE (ns) lose a delay buffer of the tree builder's chain for each
# full ECO_DELAY_STEP (ns) of the difference (flow/eco.tcl).
ECO_FREE_LATE       ?= 0.15
ECO_DELAY_STEP      ?= 0.1
# Shortest chain of rebuffer cells in series that a setup round removes
ECO_REBUFFER_CHAIN  ?= 4
# Rounds of routing again the nets that the extraction leaves open
ECO_OPEN_ROUNDS     ?= 2
ECO_PORT_BUFFER     ?= sg13g2_buf_2
# Macro pins. A macro input tied together with standard-cell loads gets a
# tie cell of its own beside its pins, and a macro output whose load exceeds
# ECO_MACRO_CAP (pF) at the slow corner, 90% of the SRAMs' 0.064 pF output
# limit (max_capacitance in the kit's SRAM Liberty), gets a buffer beside
# the pin (flow/eco.tcl gives the reasons).
ECO_MACRO_CAP       ?= 0.0576
ECO_MACRO_BUFFER    ?= sg13g2_buf_4
# Standard-cell outputs whose extracted load at the slow corner exceeds
# ECO_CAP_FRACTION of their Liberty limit get an ECO_CAP_BUFFER beside the
# pin where they have ECO_CAP_SLACK ns of functional setup slack: on run r18
# sign-off read one register output at 302.1 fF against 300 where the
# stage's extraction read 299.4 fF (flow/eco.tcl gives the reason).
ECO_CAP_FRACTION    ?= 0.9
ECO_CAP_BUFFER      ?= sg13g2_buf_4
ECO_CAP_SLACK       ?= 0.3
# SRAMs whose clock leads their launching registers by less than
# SRAM_CLOCK_LEAD less ECO_FEED_TOLERANCE ns after the feed step get an
# ECO_FEED_BUFFER of their own on a higher net of the tree, whose delay the
# choice takes as ECO_FEED_DELAY ns (flow/eco.tcl). A trial on run r19's
# second pass hung six such buffers on one net of group 3's tree, so the
# buffer is an sg13g2_buf_8, whose input loads that net less than a
# sg13g2_buf_16's.
ECO_FEED_TOLERANCE  ?= 0.1
ECO_FEED_BUFFER     ?= sg13g2_buf_8
ECO_FEED_DELAY      ?= 0.1
# On run r19's first pass the placement estimate read the leads of the new
# feeds 0.055 to 0.124 ns (0.083 ns on average) longer than the extraction
# of the routed pass did; the feed edit aims ECO_FEED_MARGIN ns beyond the
# target.
ECO_FEED_MARGIN     ?= 0.08
# Cells that a clk_cfg delay chain may take one more of, where that brings
# its registers nearer the clk registers at both corners (flow/eco.tcl)
ECO_CFG_CELLS       ?= sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
# Delay cells, smallest first, that mend a hold endpoint that the resizer
# leaves under the margin (flow/eco.tcl)
ECO_MEND_CELLS      ?= sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# Passes of repair and routing. Each pass after the first repairs the main
# mode on the extraction of the routed result of the pass before. On run r16
# the second pass left 4 slew and 3 capacitance pins and -0.005 ns of
# capture hold on the extraction of its routed result; a third pass repairs
# on that extraction.
ECO_PASSES          ?= 3
ECO_CORES          ?= 12

ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(ECO_CONFIG) WORK_HOME=$(WORK_HOME) \
           FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# eco_finish builds the final database and GDS again from the variant's
# 6_1_fill.odb.
ECO_RUN    = $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl \
             ECO_MODES="$(ECO_MODES)" ECO_RC_FACTORS="$(ECO_RC_FACTORS)" \
             ECO_SOURCE_ODB=$(ECO_SOURCE_ODB) ECO_SOURCE_SDC=$(ECO_SOURCE_SDC) \
             ECO_SOURCE_DRC=$(ECO_SOURCE_DRC) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
             ECO_GUARD_SETUP=$(ECO_GUARD_SETUP) ECO_GUARD_LATER=$(ECO_GUARD_LATER) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
             ECO_CLOCK_NEAR=$(ECO_CLOCK_NEAR) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) ECO_MAX_WIRE_LENGTH=$(ECO_MAX_WIRE_LENGTH) \
             ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_REBUFFER_CHAIN=$(ECO_REBUFFER_CHAIN) \
             ECO_OPEN_ROUNDS=$(ECO_OPEN_ROUNDS) ECO_PASSES=$(ECO_PASSES) \
             ECO_FREE_LATE=$(ECO_FREE_LATE) ECO_DELAY_STEP=$(ECO_DELAY_STEP) \
             ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MACRO_CAP=$(ECO_MACRO_CAP) \
             ECO_MACRO_BUFFER=$(ECO_MACRO_BUFFER) ECO_CAP_FRACTION=$(ECO_CAP_FRACTION) \
             ECO_CAP_BUFFER=$(ECO_CAP_BUFFER) ECO_CAP_SLACK=$(ECO_CAP_SLACK) \
             ECO_MEND_CELLS="$(ECO_MEND_CELLS)" ECO_FEED_TOLERANCE=$(ECO_FEED_TOLERANCE) \
             ECO_FEED_BUFFER=$(ECO_FEED_BUFFER) ECO_FEED_DELAY=$(ECO_FEED_DELAY) \
             ECO_FEED_MARGIN=$(ECO_FEED_MARGIN) \
             ECO_CFG_CELLS="$(ECO_CFG_CELLS)"
ECO_REPAIR = $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco
ECO_OPENS  = $(ECO_RUN) RUN_LOG_NAME_STEM=5_5_eco_opens ECO_STEP=opens_run

.PHONY: eco eco_opens eco_finish
eco:
	$(ECO_REPAIR)
	$(ECO_OPENS)
	$(ECO_ORFS) do-6_report do-gds

# Nets that the extraction leaves open are routed again (flow/eco.tcl).
eco_opens:
	$(ECO_OPENS)

eco_finish:
	$(ECO_ORFS) do-6_report do-gds
