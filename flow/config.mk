# ============================================================================
# config.mk  OpenROAD-flow-scripts settings for Limestone-DSE
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_ROOT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS   := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = limestone
export DESIGN_NICKNAME = limestone
export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/func.sdc
export NUM_CORES       = 12

# ----------------------------------------------------------------------------
# Macros and corners
# ----------------------------------------------------------------------------
# Synthesis maps against the slow corner, where sign-off judges setup.
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_ROOT)/lef/$(cell).lef)
export ADDITIONAL_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_ROOT)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_GDS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_ROOT)/gds/$(cell).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_ROOT)/lib/$(cell)_slow_1p08V_125C.lib)
# The SRAMs are characterised at -55 C only; that view stands in for -40 C.
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_ROOT)/lib/$(cell)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_ROOT)/lib/$(cell)_typ_1p20V_25C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
export SYNTH_ARGS             = -nofsm

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core for 53% utilization of the routed design. Run r09's routed cells
# (1,390,262 um2, fill and decap aside) and macros (1,335,388 um2) need
# 5,142,736 um2 of core, which at 1.4:1 and on the site grid is 5,591 sites
# by 507 rows (2,683.68 x 1,916.46 um), with a margin of whole tracks
# (32 x 0.48 um, 36 x 0.42 um) for pins.
CORE_SITES   = 5591
CORE_ROWS    = 507
MARGIN_X     = 15.36
MARGIN_Y     = 15.12
CORE_WIDTH  := $(shell echo "$(CORE_SITES) * 0.48" | bc)
CORE_HEIGHT := $(shell echo "$(CORE_ROWS) * 3.78" | bc)
DIE_WIDTH   := $(shell echo "$(CORE_WIDTH) + 2 * $(MARGIN_X)" | bc)
DIE_HEIGHT  := $(shell echo "$(CORE_HEIGHT) + 2 * $(MARGIN_Y)" | bc)

export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(MARGIN_X) $(MARGIN_Y) \
                   $(shell echo "$(MARGIN_X) + $(CORE_WIDTH)" | bc) \
                   $(shell echo "$(MARGIN_Y) + $(CORE_HEIGHT)" | bc)

# Wire parasitics of every estimate, fitted on a routed database's sign-off
# extraction (flow/rc_fit.py). With the platform's figures, run r13 read its
# worst path at +0.016 ns after the repair at global routing and -2.453 ns at
# sign-off: Metal5, which carries a quarter of the routed length and most of
# the long nets, was estimated at 0.086 fF/um against 0.164 extracted, and
# sign-off's slow corner scales every capacitance by 1.12.
export LAYER_PARASITICS_FILE  = $(PROJECT_ROOT)/flow/parasitics.tcl

export MAKE_TRACKS            = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL          = $(PROJECT_ROOT)/flow/fastroute.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL     = $(PROJECT_ROOT)/flow/ties.tcl
export MACRO_PLACEMENT_TCL    = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_MACRO_PLACE_TCL   = $(PROJECT_ROOT)/flow/blockages.tcl
export MACRO_PLACE_HALO       = 20 20
export PDN_TCL                = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL           = $(PROJECT_ROOT)/flow/supply_taps.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Chains are stitched by location once the cells are placed. The pins are
# fixed at the floorplan, so the stitch follows the placement with pins, and
# it joins the supply pins of every cell added since the grid.
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(PROJECT_ROOT)/flow/scan_enable.tcl
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_ROOT)/flow/release_channels.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/supply_connect.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree as well.
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 100
export HOLD_SLACK_MARGIN = 0.03

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
include $(PROJECT_ROOT)/flow/backend.mk
