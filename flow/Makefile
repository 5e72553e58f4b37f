# ============================================================================
# Makefile  Limestone-DSE flow stages on OpenROAD-flow-scripts
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    := $(PROJECT_ROOT)/build/flow
RESULTS      := $(WORK_HOME)/results/ihp-sg13g2/limestone/base
OPENROAD     ?= openroad

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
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

.PHONY: check_floorplan check_floorplan_case early
check_floorplan:
	$(CHECK) --config $(PROJECT_ROOT)/flow/config.mk

# The check must reject a flow that routes signals above Metal5.
check_floorplan_case:
	$(CHECK) --config $(PROJECT_ROOT)/tests/cases/floorplan_wrong_layer.mk \
	  | grep "^FAIL  MAX_ROUTING_LAYER TopMetal1"

early:
	cd $(PROJECT_ROOT) && signoff run signoff/limestone.toml --early $(PLACED_ODB)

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
