# ============================================================================
# teco.mk  Timing ECO on the repaired database, and content stamps of the
#          repair stages
# ============================================================================
# Included by flow/Makefile after flow/eco.mk, whose variables it uses.

# ----------------------------------------------------------------------------
# Timing ECO (flow/teco.tcl)
# ----------------------------------------------------------------------------
# Rounds of repair and routing on the repair stage's routed database, until
# its extraction meets the targets (ns) in every mode at both corners, at
# most TECO_ROUNDS of them. The hold target lies above zero since the
# stage's extraction read func hold at the fast corner 0.015 ns better than
# sign-off on run r20 (0.051 against 0.036 ns).
TECO_VARIANT      ?= teco
TECO_ROUNDS       ?= 3
TECO_SETUP_TARGET ?= 0.0
TECO_HOLD_TARGET  ?= 0.02
# Before the first round, each clk_cfg delay chain takes the trial edit
# (last stage swapped, one buffer more or less) that best improves the
# clock-tree check's balances of clk_cfg against clk, of its group and of
# the block, at both corners (flow/teco.tcl); 0 turns it off.
TECO_CFG_BALANCE  ?= 1
# The same step times each scan clock chain's trial edits at both corners
# and picks the combination that best holds the clock-tree check's spread
# of the five scan subtrees. Where the clk_cfg balances or the scan spread
# of the source database leave less than TECO_CLOCK_MARGIN (ns) to their
# limits, round 0 is not a result and round 1 makes the edits, however its
# timing reads; each later round then times and edits again while the
# margin is missed, and a round that meets it stands before one that
# does not.
TECO_CLOCK_MARGIN ?= 0.005
# Cells to which a chain's last stage is swapped in the trials
TECO_CFG_CELLS    ?= sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
# Load pins over their slew limit on a round's extraction get a buffer of
# this cell beside them, where their setup slack is at least TECO_SLEW_SLACK
# (ns) (flow/teco_slew.tcl); a round is a result only with no electrical
# violator.
TECO_SLEW_BUFFER  ?= sg13g2_buf_2
TECO_SLEW_SLACK   ?= 0.5
TECO_SOURCE       ?= $(WORK_HOME)/results/ihp-sg13g2/$(ECO_DESIGN)/$(ECO_VARIANT)

TECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(ECO_CONFIG) WORK_HOME=$(WORK_HOME) \
            FLOW_VARIANT=$(TECO_VARIANT) NUM_CORES=$(ECO_CORES)
TECO_RUN  = $(TECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/teco.tcl RUN_LOG_NAME_STEM=5_6_teco \
            ECO_MODES="$(ECO_MODES)" ECO_RC_FACTORS="$(ECO_RC_FACTORS)" \
            ECO_SOURCE_ODB=$(ECO_SOURCE_ODB) ECO_SOURCE_SDC=$(ECO_SOURCE_SDC) \
            ECO_SOURCE_DRC=$(ECO_SOURCE_DRC) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
            ECO_GUARD_SETUP=$(ECO_GUARD_SETUP) ECO_GUARD_LATER=$(ECO_GUARD_LATER) \
            ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_REBUFFER_CHAIN=$(ECO_REBUFFER_CHAIN) \
            ECO_OPEN_ROUNDS=$(ECO_OPEN_ROUNDS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
            ECO_MEND_CELLS="$(ECO_MEND_CELLS)" ECO_MAX_WIRE_LENGTH=$(ECO_MAX_WIRE_LENGTH) \
            TECO_SOURCE_ODB=$(TECO_SOURCE)/6_1_fill.odb TECO_SOURCE_SDC=$(TECO_SOURCE)/6_1_fill.sdc \
            TECO_SOURCE_GUARD=$(TECO_SOURCE)/5_4_eco_guard.tsv TECO_ROUNDS=$(TECO_ROUNDS) \
            TECO_SETUP_TARGET=$(TECO_SETUP_TARGET) TECO_HOLD_TARGET=$(TECO_HOLD_TARGET) \
            TECO_CFG_BALANCE=$(TECO_CFG_BALANCE) TECO_CFG_CELLS="$(TECO_CFG_CELLS)" \
            TECO_CLOCK_MARGIN=$(TECO_CLOCK_MARGIN) TECO_SLEW_BUFFER=$(TECO_SLEW_BUFFER) \
            TECO_SLEW_SLACK=$(TECO_SLEW_SLACK)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage runs again when the content of one of its inputs changes (the
# scripts it runs or sources, the configuration, the constraints, the
# database it starts from, its make variables and the tool's version), and
# only then (scripts/stage_stamp.py).
STAGE_STAMP   = python3 $(PROJECT_ROOT)/scripts/stage_stamp.py
TOOL_VERSION := $(shell openroad -version 2>/dev/null | head -1)
STAGE_CONFIG  = $(addprefix $(PROJECT_ROOT)/flow/,config.mk backend.mk modes.tcl \
                cts_clock_groups.tcl cell_padding.tcl route_layers.tcl parasitics.tcl) \
                $(sort $(wildcard $(PROJECT_ROOT)/constraints/*.sdc))

# The flow itself (synthesis to the routed, filled database): the RTL, the
# constraints, the configuration and every script it sources, with the
# versions of OpenROAD and Yosys. ORFS's own make still decides by dates
# which of its steps run once the stamp differs; with the stamp unchanged,
# a new checkout whose files are newer than the build runs none of them.
FLOW_RESULTS     = $(WORK_HOME)/results/ihp-sg13g2/$(ECO_DESIGN)/base
FLOW_STAMP       = $(FLOW_RESULTS)/flow.stamp
FLOW_STAMP_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v) $(STAGE_CONFIG) \
                   $(filter-out $(addprefix $(PROJECT_ROOT)/flow/,checks_placed.tcl layout_image.tcl), \
                     $(filter-out $(PROJECT_ROOT)/flow/eco% $(PROJECT_ROOT)/flow/teco% $(PROJECT_ROOT)/flow/views%, \
                       $(sort $(wildcard $(PROJECT_ROOT)/flow/*.tcl)))))
YOSYS_VERSION   := $(shell yosys -V 2>/dev/null | head -1)
FLOW_STAMP_TEXT  = $(TOOL_VERSION) | $(YOSYS_VERSION) | $(FLOW_HOME) | finish

ECO_RESULTS     = $(WORK_HOME)/results/ihp-sg13g2/$(ECO_DESIGN)/$(ECO_VARIANT)
ECO_STAMP       = $(ECO_RESULTS)/eco.stamp
ECO_STAMP_FILES = $(addprefix $(PROJECT_ROOT)/flow/,eco.tcl eco_extract.tcl eco.mk) \
                  $(STAGE_CONFIG) $(ECO_SOURCE_ODB) $(ECO_SOURCE_SDC) $(ECO_SOURCE_DRC)
ECO_STAMP_TEXT  = $(TOOL_VERSION) | $(ECO_REPAIR) | $(ECO_OPENS)

TECO_RESULTS     = $(WORK_HOME)/results/ihp-sg13g2/$(ECO_DESIGN)/$(TECO_VARIANT)
TECO_STAMP       = $(TECO_RESULTS)/teco.stamp
TECO_STAMP_FILES = $(addprefix $(PROJECT_ROOT)/flow/,teco.tcl teco_routes.tcl teco_cfg.tcl \
                   teco_cfg_edit.tcl teco_slew.tcl teco.mk eco.tcl eco_extract.tcl) \
                   $(PROJECT_ROOT)/scripts/clock_tree_check.tcl $(STAGE_CONFIG) \
                   $(TECO_SOURCE)/6_1_fill.odb $(TECO_SOURCE)/6_1_fill.sdc $(TECO_SOURCE)/5_4_eco_guard.tsv
TECO_STAMP_TEXT  = $(TOOL_VERSION) | $(TECO_RUN)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# eco_stamped and teco_stamped run their stage unless the stamp of its
# inputs is unchanged and its final database exists. The stamp is removed
# before the stage runs and written after it has ended without error.
.PHONY: finish_stamped eco_stamped teco teco_finish teco_stamped
finish_stamped:
	@if [ -f $(FLOW_RESULTS)/6_1_fill.odb ] && [ -f $(FLOW_RESULTS)/6_final.odb ] && \
	  [ -f $(FLOW_RESULTS)/6_final.gds ] && \
	  $(STAGE_STAMP) check $(FLOW_STAMP) --text '$(FLOW_STAMP_TEXT)' --files $(FLOW_STAMP_FILES); then \
	  echo "finish: flow skipped, its inputs are unchanged"; \
	else \
	  rm -f $(FLOW_STAMP) && $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/Makefile finish && \
	  $(STAGE_STAMP) write $(FLOW_STAMP) --text '$(FLOW_STAMP_TEXT)' --files $(FLOW_STAMP_FILES); \
	fi

eco_stamped:
	@if [ -f $(ECO_RESULTS)/6_final.odb ] && [ -f $(ECO_RESULTS)/6_final.gds ] && \
	  $(STAGE_STAMP) check $(ECO_STAMP) --text '$(ECO_STAMP_TEXT)' --files $(ECO_STAMP_FILES); then \
	  echo "eco: stage skipped, its inputs are unchanged"; \
	else \
	  rm -f $(ECO_STAMP) && $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/Makefile eco && \
	  $(STAGE_STAMP) write $(ECO_STAMP) --text '$(ECO_STAMP_TEXT)' --files $(ECO_STAMP_FILES); \
	fi

teco:
	$(TECO_RUN)
	$(TECO_ORFS) do-6_report do-gds

teco_finish:
	$(TECO_ORFS) do-6_report do-gds

teco_stamped:
	@if [ -f $(TECO_RESULTS)/6_final.odb ] && [ -f $(TECO_RESULTS)/6_final.gds ] && \
	  $(STAGE_STAMP) check $(TECO_STAMP) --text '$(TECO_STAMP_TEXT)' --files $(TECO_STAMP_FILES); then \
	  echo "teco: stage skipped, its inputs are unchanged"; \
	else \
	  rm -f $(TECO_STAMP) && $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/Makefile teco && \
	  $(STAGE_STAMP) write $(TECO_STAMP) --text '$(TECO_STAMP_TEXT)' --files $(TECO_STAMP_FILES); \
	fi

# The stamp must report a changed input, and a missing one, as a change.
STAMP_CASE = $(WORK_HOME)/cases/stamp
.PHONY: stamp_case
stamp_case:
	mkdir -p $(STAMP_CASE)
	echo one > $(STAMP_CASE)/input.txt
	$(STAGE_STAMP) write $(STAMP_CASE)/case.stamp --text case --files $(STAMP_CASE)/input.txt
	$(STAGE_STAMP) check $(STAMP_CASE)/case.stamp --text case --files $(STAMP_CASE)/input.txt
	echo two > $(STAMP_CASE)/input.txt
	if $(STAGE_STAMP) check $(STAMP_CASE)/case.stamp --text case --files $(STAMP_CASE)/input.txt \
	  > $(STAMP_CASE)/changed.log; then echo "FAIL  a changed input passed"; exit 1; fi
	grep "inputs changed since .*: .*input.txt" $(STAMP_CASE)/changed.log
	if $(STAGE_STAMP) check $(STAMP_CASE)/case.stamp --text case --files $(STAMP_CASE)/missing.txt \
	  > $(STAMP_CASE)/missing.log; then echo "FAIL  a missing input passed"; exit 1; fi
	grep "input .*missing.txt does not exist" $(STAMP_CASE)/missing.log
