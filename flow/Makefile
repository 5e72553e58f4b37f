# ============================================================================
# Makefile  Limestone-DSE flow stages on OpenROAD-flow-scripts
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    ?= $(PROJECT_ROOT)/build/flow
RESULTS      := $(WORK_HOME)/results/ihp-sg13g2/limestone/base

# The final database is the flow's own, or that of the post-route repair
# with FINAL_VARIANT=eco.
FINAL_VARIANT ?= base
FINAL         := $(WORK_HOME)/results/ihp-sg13g2/limestone/$(FINAL_VARIANT)
OPENROAD     ?= openroad

# ORFS declares some stage outputs only as side effects, so it runs serially
# even when the caller runs other targets beside it.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(WORK_HOME)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan global_place place cts grt route finish
synth floorplan place cts grt route finish:
	$(ORFS) $@

global_place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------
# CI checks the globally placed database, where cells are not legalized yet.
# After detailed placement, give PLACED_ODB=$(RESULTS)/3_place.odb and an
# empty CHECK_ARGS so that the halos are held too.
PLACED_ODB ?= $(RESULTS)/3_3_place_gp.odb
CHECK_ARGS ?= --global-placement
CHECK       = $(OPENROAD) -exit -no_init -python $(PROJECT_ROOT)/scripts/check_floorplan.py \
              --odb $(PLACED_ODB) $(CHECK_ARGS)

SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
LIBERTY  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
           $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
FLOW_SDC = $(PROJECT_ROOT)/constraints/func.sdc
MODE_SDC = $(PROJECT_ROOT)/constraints/shift.sdc $(PROJECT_ROOT)/constraints/capture.sdc
CHECK_PLACED = CHECK_ODB=$(PLACED_ODB) CHECK_LIBERTY="$(LIBERTY)" \
               $(OPENROAD) -exit -no_init -threads 4 $(PROJECT_ROOT)/flow/checks_placed.tcl

CHAINS       = $(RESULTS)/scan_chains.tsv
SCAN_DIR    ?= $(WORK_HOME)/scan
SCAN_NETLIST = $(SCAN_DIR)/limestone_stitched.v

.PHONY: check_floorplan check_placed check_scan scan_shift early
check_scan:
	$(OPENROAD) -exit -no_init -python $(PROJECT_ROOT)/scripts/scan_groups_check.py \
	  --odb $(PLACED_ODB) --chains $(CHAINS)

$(SCAN_NETLIST): $(PLACED_ODB)
	mkdir -p $(dir $@)
	echo "read_db $(PLACED_ODB)" > $(SCAN_DIR)/write_netlist.tcl
	echo "write_verilog $@" >> $(SCAN_DIR)/write_netlist.tcl
	$(OPENROAD) -exit -no_init $(SCAN_DIR)/write_netlist.tcl

# The simulation shifts through the chains of a chain table traced by the
# hand-off view step from the same database as the netlist.
scan_shift: $(SCAN_NETLIST)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/Makefile VIEWS_ODB=$(PLACED_ODB) \
	  VIEWS_DIR=$(SCAN_DIR)/chains $(SCAN_DIR)/chains/limestone_scan_chains.tsv
	python3 $(PROJECT_ROOT)/scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_DIR)/chains/limestone_scan_chains.tsv --work $(SCAN_DIR)/shift

check_floorplan:
	$(CHECK) --config $(PROJECT_ROOT)/flow/config.mk

check_placed:
	CHECK_SDC="$(FLOW_SDC)" CHECK_MODE_SDC="$(MODE_SDC)" $(CHECK_PLACED)

early:
	cd $(PROJECT_ROOT) && signoff run signoff/limestone.toml --early $(PLACED_ODB)

# ----------------------------------------------------------------------------
# Checks on the clock tree
# ----------------------------------------------------------------------------
# Each mode runs in a session of its own with one corner's Liberty. Without
# CLOCK_SPEF the check estimates parasitics from the global routes, or from
# the placement where the database has none.
CTS_ODB      ?= $(RESULTS)/4_cts.odb
CLOCK_CORNER ?= slow
CLOCK_SPEF   ?=
FAST_LIBERTY  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
CLOCK_CHECK   = CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_SPEF=$(CLOCK_SPEF) \
                CLOCK_LIBERTY="$(if $(filter fast,$(CLOCK_CORNER)),$(FAST_LIBERTY),$(LIBERTY))" \
                CLOCK_RC=$(PROJECT_ROOT)/flow/parasitics.tcl PARASITICS_CORNER=$(CLOCK_CORNER) \
                $(OPENROAD) -exit -no_init -threads 4 $(PROJECT_ROOT)/scripts/clock_tree_check.tcl

.PHONY: check_clocks
check_clocks:
	status=0; \
	CLOCK_ODB=$(CTS_ODB) CLOCK_MODE=func $(CLOCK_CHECK) || status=1; \
	CLOCK_ODB=$(CTS_ODB) CLOCK_MODE=shift $(CLOCK_CHECK) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Cases that the checks must reject
# ----------------------------------------------------------------------------
CASES    = $(PROJECT_ROOT)/tests/cases
CASE_DIR = $(WORK_HOME)/cases

.PHONY: check_cases check_floorplan_case check_clocks_case check_scan_case
check_cases: check_floorplan_case check_clocks_case check_scan_case stamp_case
	CHECK_SDC="$(FLOW_SDC) $(CASES)/sdc_unconstrained.sdc" CHECK_MODE_SDC= $(CHECK_PLACED) \
	  | grep "^FAIL  unconstrained endpoint pix_tvalid"
	CHECK_SDC="$(FLOW_SDC)" CHECK_MODE_SDC="$(CASES)/sdc_missing_port.sdc" $(CHECK_PLACED) \
	  | grep "^FAIL  matches nothing: sdc_missing_port.sdc: get_ports pix_tkeep"
	CHECK_SDC="$(FLOW_SDC)" CHECK_MODE_SDC= CHECK_CASE=$(CASES)/supply_floating.tcl $(CHECK_PLACED) \
	  | grep "^FAIL  supply pin case_buffer/VDD not on its rail"
	mkdir -p $(CASE_DIR)
	printf 'read_db %s\nsource %s\nwrite_db %s\n' $(PLACED_ODB) $(CASES)/macro_illegal.tcl \
	  $(CASE_DIR)/macro_illegal.odb | $(OPENROAD) -no_init
	$(OPENROAD) -exit -no_init -python $(PROJECT_ROOT)/scripts/check_floorplan.py \
	  --odb $(CASE_DIR)/macro_illegal.odb $(CHECK_ARGS) --config $(PROJECT_ROOT)/flow/config.mk \
	  > $(CASE_DIR)/macro_illegal.log || true
	grep "^FAIL  .* orientation R90" $(CASE_DIR)/macro_illegal.log
	grep "^FAIL  .* on the 0.48 x 0.42 um grid" $(CASE_DIR)/macro_illegal.log
	grep "^FAIL  .* inside the core" $(CASE_DIR)/macro_illegal.log
	grep "^FAIL  .* -[0-9.]* um apart" $(CASE_DIR)/macro_illegal.log

# The check must reject a flow that routes signals above Metal5.
check_floorplan_case:
	$(CHECK) --config $(PROJECT_ROOT)/tests/cases/floorplan_wrong_layer.mk \
	  | grep "^FAIL  MAX_ROUTING_LAYER TopMetal1"

# The scan group check must reject chains that cross groups.
check_scan_case:
	$(OPENROAD) -exit -no_init -python $(PROJECT_ROOT)/scripts/scan_groups_check.py \
	  --odb $(PLACED_ODB) --chains $(CASES)/scan_chains_bad.tsv \
	  | grep "^FAIL  chain 4 stays in group 1, holds groups \[1, 2\]"

# The check must reject an SRAM clocked from the leaf net of a register that
# launches into it, and that register behind a chain of buffers.
check_clocks_case:
	mkdir -p $(CASE_DIR)
	printf 'read_db %s\nsource %s\nwrite_db %s\n' $(CTS_ODB) $(CASES)/clock_late_sinks.tcl \
	  $(CASE_DIR)/clock_late_sinks.odb | $(OPENROAD) -no_init > $(CASE_DIR)/clock_late_sinks_edit.log
	CLOCK_ODB=$(CASE_DIR)/clock_late_sinks.odb CLOCK_MODE=func $(CLOCK_CHECK) \
	  > $(CASE_DIR)/clock_late_sinks.log || true
	macro=$$(sed -n 's/^clock_late_sinks: macro //p' $(CASE_DIR)/clock_late_sinks_edit.log); \
	register=$$(sed -n 's/^clock_late_sinks: register //p' $(CASE_DIR)/clock_late_sinks_edit.log); \
	test -n "$$macro" && test -n "$$register" && \
	grep "^FAIL  SRAM " $(CASE_DIR)/clock_late_sinks.log | grep -F "SRAM $$macro clock" && \
	grep "^FAIL  group .* skew " $(CASE_DIR)/clock_late_sinks.log | grep -F "latest $$register/CLK"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The GUI needs a display, which xvfb-run provides on a server.
.PHONY: image
image:
	LAYOUT_ODB=$(PLACED_ODB) LAYOUT_IMAGE=$(WORK_HOME)/limestone_placed.png \
	  xvfb-run -a -s "-screen 0 1920x1080x24" $(OPENROAD) -no_init -gui $(PROJECT_ROOT)/flow/layout_image.tcl

include $(PROJECT_ROOT)/flow/views.mk
include $(PROJECT_ROOT)/flow/eco.mk
include $(PROJECT_ROOT)/flow/teco.mk

# ----------------------------------------------------------------------------
# Layer density for chip-level fill
# ----------------------------------------------------------------------------
PYTHON_EXE  ?= python3
DENSITY_GDS ?= $(FINAL)/6_final.gds
DENSITY      = $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layer_density.py
SRAM_GDS     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

.PHONY: density density_case
density:
	$(DENSITY) --gds $(DENSITY_GDS) --top limestone --out $(WORK_HOME)/density

# The script must stop on a GDS without the top cell, and on a top cell
# without the upper metals, which a bare SRAM macro lacks.
density_case:
	$(DENSITY) --gds $(SRAM_GDS) --top limestone --out $(WORK_HOME)/density_case \
	  | grep "^FAIL  top cell limestone not in "
	$(DENSITY) --gds $(SRAM_GDS) --top RM_IHPSG13_1P_256x64_c2_bm_bist --out $(WORK_HOME)/density_case \
	  | grep "^FAIL  no shapes in RM_IHPSG13_1P_256x64_c2_bm_bist on Metal5 (67/0), TopMetal1"

.PHONY: clean
clean:
	rm -rf $(WORK_HOME)
