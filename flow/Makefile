# ============================================================================
# Makefile  Limestone-DSE flow stages on OpenROAD-flow-scripts
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    := $(PROJECT_ROOT)/build/flow
RESULTS      := $(WORK_HOME)/results/ihp-sg13g2/limestone/base
OPENROAD     ?= openroad

# ORFS declares some stage outputs only as side effects, so it runs serially
# even when the caller runs other targets beside it.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(WORK_HOME)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan global_place place cts route finish
synth floorplan place cts route finish:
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
SCAN_NETLIST = $(WORK_HOME)/scan/limestone_stitched.v

.PHONY: check_floorplan check_placed check_scan scan_shift early
check_scan:
	$(OPENROAD) -exit -no_init -python $(PROJECT_ROOT)/scripts/scan_groups_check.py \
	  --odb $(PLACED_ODB) --chains $(CHAINS)

$(SCAN_NETLIST): $(PLACED_ODB)
	mkdir -p $(dir $@)
	echo "read_db $(PLACED_ODB)" > $(WORK_HOME)/scan/write_netlist.tcl
	echo "write_verilog $@" >> $(WORK_HOME)/scan/write_netlist.tcl
	$(OPENROAD) -exit -no_init $(WORK_HOME)/scan/write_netlist.tcl

scan_shift: $(SCAN_NETLIST)
	python3 $(PROJECT_ROOT)/scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) \
	  --chains $(CHAINS) --work $(WORK_HOME)/scan/shift

check_floorplan:
	$(CHECK) --config $(PROJECT_ROOT)/flow/config.mk

check_placed:
	CHECK_SDC="$(FLOW_SDC)" CHECK_MODE_SDC="$(MODE_SDC)" $(CHECK_PLACED)

early:
	cd $(PROJECT_ROOT) && signoff run signoff/limestone.toml --early $(PLACED_ODB)

# ----------------------------------------------------------------------------
# Cases that the checks must reject
# ----------------------------------------------------------------------------
CASES    = $(PROJECT_ROOT)/tests/cases
CASE_DIR = $(WORK_HOME)/cases

.PHONY: check_cases check_floorplan_case
check_cases: check_floorplan_case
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

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The GUI needs a display, which xvfb-run provides on a server.
.PHONY: image
image:
	LAYOUT_ODB=$(PLACED_ODB) LAYOUT_IMAGE=$(WORK_HOME)/limestone_placed.png \
	  xvfb-run -a -s "-screen 0 1920x1080x24" $(OPENROAD) -no_init -gui $(PROJECT_ROOT)/flow/layout_image.tcl

.PHONY: clean
clean:
	rm -rf $(WORK_HOME)
