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
# coupling, ground capacitance) are those of the hand-off SPEF.
ECO_MODES          ?= func shift capture
ECO_RC_FACTORS     ?= slow $(slow_RC) fast $(fast_RC)
ECO_ANTENNA_ROUNDS ?= 3
ECO_CORES          ?= 12

ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(ECO_CONFIG) WORK_HOME=$(WORK_HOME) \
           FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# eco_finish builds the final database and GDS again from the variant's
# 6_1_fill.odb.
ECO_REPAIR = $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
             ECO_MODES="$(ECO_MODES)" ECO_RC_FACTORS="$(ECO_RC_FACTORS)" \
             ECO_SOURCE_ODB=$(ECO_SOURCE_ODB) ECO_SOURCE_SDC=$(ECO_SOURCE_SDC) \
             ECO_SOURCE_DRC=$(ECO_SOURCE_DRC) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS)

.PHONY: eco eco_finish
eco:
	$(ECO_REPAIR)
	$(ECO_ORFS) do-6_report do-gds

eco_finish:
	$(ECO_ORFS) do-6_report do-gds
