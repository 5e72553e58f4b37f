# ============================================================================
# views.mk  Hand-off views from the routed database
# ============================================================================

VIEWS_ODB        ?= $(FINAL)/6_final.odb
VIEWS_GDS        ?= $(FINAL)/6_final.gds
VIEWS_CHAINS     ?= $(RESULTS)/scan_chains.tsv
VIEWS_DIR        ?= $(WORK_HOME)/views
VIEWS_PARASITICS ?= extracted
VIEWS_JOBS       ?= 2
VIEWS_THREADS    ?= 4

VIEW_MODES   = func shift capture
VIEW_CORNERS = slow typ fast
VIEWS_SCRIPT = $(PROJECT_ROOT)/flow/views.tcl
VIEWS_WORK   = $(VIEWS_DIR)/work
VIEWS_LOGS   = $(VIEWS_DIR)/logs
TECH_LEF     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

VIEWS_RUN = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
            $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) $(VIEWS_SCRIPT)

# A step writes its log and shows the end of it when it stops.
define views_step
mkdir -p $(VIEWS_LOGS)
$(1) > $(VIEWS_LOGS)/$(2).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
VIEW_SRAMS  = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# The SRAMs are characterised at -55 C only, and that view stands in at -40 C.
slow_LIBERTY = $(STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach cell,$(VIEW_SRAMS),$(SRAM_LIB)/$(cell)_slow_1p08V_125C.lib)
typ_LIBERTY  = $(STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(foreach cell,$(VIEW_SRAMS),$(SRAM_LIB)/$(cell)_typ_1p20V_25C.lib)
fast_LIBERTY = $(STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $(foreach cell,$(VIEW_SRAMS),$(SRAM_LIB)/$(cell)_fast_1p32V_m55C.lib)

# The kit's extraction rules describe nominal interconnect only. Its own max
# and min rule sets lie on average 20% from nominal in resistance, 10% in
# coupling and 14% in ground capacitance, so the slow SPEF is scaled by those
# factors (resistance, coupling, ground). The fast SPEF, where hold is
# judged, takes sign-off's minimum corner instead (nominal resistance,
# capacitance x 0.88, the units of its fast SPEF): with the kit's minimum
# (resistance x 0.8) the post-route repair read hold at +0.029 ns on run
# r16's final database where sign-off read -0.035 ns, and with these factors
# the same database reads -0.035 ns (runs/r17_fast_corner_pass.rst). A view
# whose fast corner is faster than the block's sign-off would hide hold
# misses at the top.
VIEWS_RC_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
slow_RC        = 1.20 1.10 1.14
typ_RC         = 1.00 1.00 1.00
fast_RC        = 1.00 0.88 0.88

# An early view from an unrouted database gives VIEWS_PARASITICS=global_routing
# or placement, and its SPEF and models then rest on the estimate.
ifneq ($(VIEWS_PARASITICS),extracted)
VIEWS_EARLY = --unrouted
endif

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
VIEWS_LAYOUT   = $(VIEWS_DIR)/limestone.gds $(VIEWS_DIR)/limestone_density.tsv \
                 $(VIEWS_DIR)/limestone_density_windows.tsv
VIEWS_ABSTRACT = $(VIEWS_DIR)/limestone.lef $(VIEWS_DIR)/limestone_antenna.tsv
VIEWS_NETLIST  = $(VIEWS_DIR)/limestone.v $(VIEWS_DIR)/limestone_power.v
VIEWS_PINS     = $(VIEWS_DIR)/limestone_pins.tsv
VIEWS_CHAIN    = $(VIEWS_DIR)/limestone_scan_chains.tsv
VIEWS_SDC      = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/limestone_$(mode).sdc)
VIEWS_SPEF     = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/limestone_$(corner).spef)
VIEWS_LIBERTY  = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                   $(VIEWS_DIR)/limestone_$(mode)_$(corner).lib))

.PHONY: views view_files
views:
	$(MAKE) -j$(VIEWS_JOBS) --no-print-directory -f $(PROJECT_ROOT)/flow/Makefile view_files

view_files: $(VIEWS_LAYOUT) $(VIEWS_ABSTRACT) $(VIEWS_NETLIST) $(VIEWS_PINS) $(VIEWS_CHAIN) \
            $(VIEWS_SDC) $(VIEWS_SPEF) $(VIEWS_LIBERTY)

# ----------------------------------------------------------------------------
# Layout and its densities
# ----------------------------------------------------------------------------
# The GDS is the sign-off stream, without metal fill, which the chip adds.
# The density script notes every layer that carries fill shapes.
$(VIEWS_DIR)/limestone.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/limestone_density.tsv $(VIEWS_DIR)/limestone_density_windows.tsv &: $(VIEWS_DIR)/limestone.gds
	$(call views_step,$(DENSITY) --gds $< --top limestone --out $(VIEWS_WORK)/density,density)
	! grep "carries fill shapes" $(VIEWS_LOGS)/density.log
	cp $(VIEWS_WORK)/density/density.tsv $(VIEWS_DIR)/limestone_density.tsv
	cp $(VIEWS_WORK)/density/windows.tsv $(VIEWS_DIR)/limestone_density_windows.tsv

# ----------------------------------------------------------------------------
# Abstract, netlists, pins and chains
# ----------------------------------------------------------------------------
$(VIEWS_WORK)/limestone_abstract.lef: $(VIEWS_ODB) $(VIEWS_SCRIPT)
	$(call views_step,VIEWS_STEP=abstract $(VIEWS_RUN),abstract)

$(VIEWS_ABSTRACT) &: $(VIEWS_WORK)/limestone_abstract.lef $(PROJECT_ROOT)/flow/views_antenna.py
	$(call views_step,$(OPENROAD) -exit -no_init -python $(PROJECT_ROOT)/flow/views_antenna.py \
	  --odb $(VIEWS_ODB) --tech-lef $(TECH_LEF) --abstract $< --lef $(VIEWS_DIR)/limestone.lef \
	  --table $(VIEWS_DIR)/limestone_antenna.tsv --source $(notdir $(VIEWS_ODB)) $(VIEWS_EARLY),antenna)

$(VIEWS_NETLIST) &: $(VIEWS_ODB) $(VIEWS_SCRIPT)
	$(call views_step,VIEWS_STEP=netlists $(VIEWS_RUN),netlists)

$(VIEWS_PINS): $(VIEWS_ODB) $(VIEWS_SDC) $(VIEWS_SCRIPT)
	$(call views_step,VIEWS_STEP=pins $(VIEWS_RUN),pins)

# The stitcher's list, where given, is compared with the chains traced in the
# database.
$(VIEWS_CHAIN): $(VIEWS_ODB) $(VIEWS_SCRIPT)
	$(call views_step,VIEWS_STEP=chains VIEWS_CHAINS=$(VIEWS_CHAINS) $(VIEWS_RUN),chains)

# ----------------------------------------------------------------------------
# Constraints, parasitics and timing models
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/limestone_%.sdc: $(PROJECT_ROOT)/constraints/%.sdc $(VIEWS_ODB) $(VIEWS_DIR)/limestone_slow.spef \
                              $(VIEWS_SCRIPT)
	$(call views_step,VIEWS_STEP=constraints VIEWS_MODE=$* VIEWS_SDC=$< VIEWS_LIBERTY="$(slow_LIBERTY)" \
	  VIEWS_SPEF=$(VIEWS_DIR)/limestone_slow.spef $(VIEWS_RUN),constraints_$*)

# Each model is written in a session with its own corner alone.
define corner_views
$(VIEWS_DIR)/limestone_$(1).spef: $(VIEWS_ODB) $(VIEWS_SCRIPT)
	$$(call views_step,VIEWS_STEP=spef VIEWS_CORNER=$(1) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	  VIEWS_RC_RULES=$(VIEWS_RC_RULES) VIEWS_RC_FACTORS="$($(1)_RC)" VIEWS_LIBERTY="$($(1)_LIBERTY)" \
	  $(VIEWS_RUN),spef_$(1))

$(VIEWS_DIR)/limestone_%_$(1).lib: $(VIEWS_DIR)/limestone_%.sdc $(VIEWS_DIR)/limestone_$(1).spef $(VIEWS_ODB) \
                                   $(VIEWS_SCRIPT)
	$$(call views_step,VIEWS_STEP=model VIEWS_CORNER=$(1) VIEWS_MODE=$$* VIEWS_SDC=$$< \
	  VIEWS_LIBERTY="$($(1)_LIBERTY)" VIEWS_SPEF=$(VIEWS_DIR)/limestone_$(1).spef $(VIEWS_RUN),model_$$*_$(1))
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

# ============================================================================
# Read back
# ============================================================================
# The abstract and each model are placed in a top of their own and timed
# against the hand-off constraints, and every port's setup and hold slack is
# held against the flat block of the same mode and corner, within 5 ps and,
# at an output, the delay of its net's resistance into its load (integration
# notes, section 8.2). READBACK_MODEL_CORNER names the corner whose models
# stand in, which differs only in the rejected case.
READBACK_DIR          = $(VIEWS_DIR)/readback
READBACK_FLAT_DIR     = $(VIEWS_DIR)/readback/flat
READBACK_MODEL_CORNER = $(1)
READBACK_MARGIN       = 0.005
READBACK_SCRIPT       = $(PROJECT_ROOT)/flow/views_readback.tcl
READBACK_RUN          = READBACK_MODE=$(1) READBACK_CORNER=$(2) READBACK_FLAT=$(READBACK_FLAT_DIR)/$(1)_$(2).tsv

.PHONY: views_readback views_readback_case

define readback_views
$(READBACK_FLAT_DIR)/$(1)_$(2).tsv: $(VIEWS_ODB) $(VIEWS_DIR)/limestone_$(2).spef \
                                    $(VIEWS_DIR)/limestone_$(1)_$(2).lib $(READBACK_SCRIPT)
	mkdir -p $(READBACK_FLAT_DIR)
	READBACK_STEP=flat $(call READBACK_RUN,$(1),$(2)) READBACK_LIBERTY="$($(2)_LIBERTY)" \
	  READBACK_ODB=$(VIEWS_ODB) READBACK_SPEF=$(VIEWS_DIR)/limestone_$(2).spef \
	  READBACK_SDC=$(VIEWS_WORK)/$(1)_$(2)_model.sdc \
	  $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) $(READBACK_SCRIPT) \
	  > $(READBACK_FLAT_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $(READBACK_FLAT_DIR)/$(1)_$(2).log; exit 1; }

.PHONY: readback_$(1)_$(2)
readback_$(1)_$(2): $(READBACK_FLAT_DIR)/$(1)_$(2).tsv $(VIEWS_ABSTRACT) $(VIEWS_DIR)/limestone_$(1).sdc
	mkdir -p $(READBACK_DIR)
	READBACK_STEP=top $(call READBACK_RUN,$(1),$(2)) READBACK_REPORT=$(READBACK_DIR)/$(1)_$(2).tsv \
	  READBACK_MODEL=$(VIEWS_DIR)/limestone_$(1)_$(call READBACK_MODEL_CORNER,$(2)).lib \
	  READBACK_LEF=$(VIEWS_DIR)/limestone.lef READBACK_TECH_LEF=$(TECH_LEF) \
	  READBACK_SDC=$(VIEWS_DIR)/limestone_$(1).sdc READBACK_MARGIN=$(READBACK_MARGIN) \
	  $(OPENROAD) -exit -no_init $(READBACK_SCRIPT) > $(READBACK_DIR)/$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep -E '^(readback|FAIL|READBACK|Error)' $(READBACK_DIR)/$(1)_$(2).log; exit $$$$status
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call readback_views,$(mode),$(corner)))))

# Every pair runs, so that one failure still lets the others report.
READBACK_TARGETS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),readback_$(mode)_$(corner)))

.PHONY: readback_flat
readback_flat: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(READBACK_FLAT_DIR)/$(mode)_$(corner).tsv))

views_readback: views
	$(MAKE) -j$(VIEWS_JOBS) -k --no-print-directory -f $(PROJECT_ROOT)/flow/Makefile readback_flat || true
	status=0; \
	for target in $(READBACK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/Makefile $$target || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Inputs that the views and the readback must reject
# ----------------------------------------------------------------------------
VIEWS_CASES = $(VIEWS_DIR)/cases

.PHONY: views_cases views_chains_case views_abstract_case views_model_case views_spef_case views_gds_case
views_cases: views_readback_case views_chains_case views_abstract_case views_model_case views_spef_case \
             views_gds_case

# The fast model of the functional mode, read back as the slow one
views_readback_case: $(READBACK_FLAT_DIR)/func_slow.tsv $(VIEWS_ABSTRACT) $(VIEWS_DIR)/limestone_func_fast.lib
	mkdir -p $(VIEWS_CASES)
	! $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/Makefile readback_func_slow \
	  READBACK_MODEL_CORNER=fast READBACK_DIR=$(VIEWS_CASES)/readback > $(VIEWS_CASES)/readback.log 2>&1
	grep "^READBACK FAIL func slow" $(VIEWS_CASES)/readback.log

# The chains traced in the database against the stitcher's list with two
# flops of chain 5 swapped
views_chains_case: $(VIEWS_CHAINS)
	mkdir -p $(VIEWS_CASES)
	awk -F'\t' '$$1 == 5 && $$2 == 10 { held = $$0; next } { print } $$1 == 5 && $$2 == 11 { print held }' \
	  $< > $(VIEWS_CASES)/scan_chains_swapped.tsv
	! VIEWS_STEP=chains VIEWS_CHAINS=$(VIEWS_CASES)/scan_chains_swapped.tsv VIEWS_DIR=$(VIEWS_CASES)/chains \
	  VIEWS_ODB=$(VIEWS_ODB) $(OPENROAD) -exit -no_init $(VIEWS_SCRIPT) > $(VIEWS_CASES)/chains.log 2>&1
	grep "^Error: .*chain 5 of .* differs from scan_chains_swapped.tsv at position" $(VIEWS_CASES)/chains.log

# An abstract that has lost the pin pix_tvalid, and one whose pix_tvalid
# stands 1 um off its place
VIEWS_ABSTRACT_CASE = $(OPENROAD) -exit -no_init -python $(PROJECT_ROOT)/flow/views_antenna.py \
  --odb $(VIEWS_ODB) --tech-lef $(TECH_LEF) --lef $(VIEWS_CASES)/abstract_out.lef \
  --table $(VIEWS_CASES)/antenna_out.tsv --source case $(VIEWS_EARLY)

views_abstract_case: $(VIEWS_WORK)/limestone_abstract.lef
	mkdir -p $(VIEWS_CASES)
	sed '/^  PIN pix_tvalid$$/,/^  END pix_tvalid$$/d' $< > $(VIEWS_CASES)/abstract_lost.lef
	! $(VIEWS_ABSTRACT_CASE) --abstract $(VIEWS_CASES)/abstract_lost.lef > $(VIEWS_CASES)/abstract_lost.log 2>&1
	grep "^views: .*has no signal pin for 1 ports, \['pix_tvalid'\]" $(VIEWS_CASES)/abstract_lost.log
	awk '/^  PIN pix_tvalid$$/ { moving = 1 } moving && $$1 == "RECT" { $$3 += 1; $$5 += 1; moving = 0 } { print }' \
	  $< > $(VIEWS_CASES)/abstract_moved.lef
	! $(VIEWS_ABSTRACT_CASE) --abstract $(VIEWS_CASES)/abstract_moved.lef > $(VIEWS_CASES)/abstract_moved.log 2>&1
	grep "^views: .* places pin pix_tvalid at" $(VIEWS_CASES)/abstract_moved.log

# A model of the functional mode whose constraints budget pix_tready but
# disable its timing, and one at the fast corner given the slow corner's
# Liberty
views_model_case: $(VIEWS_DIR)/limestone_func.sdc $(VIEWS_DIR)/limestone_fast.spef
	mkdir -p $(VIEWS_CASES)
	{ cat $<; echo "set_disable_timing [get_ports pix_tready]"; } > $(VIEWS_CASES)/func_bad.sdc
	! VIEWS_STEP=model VIEWS_CORNER=slow VIEWS_MODE=func VIEWS_SDC=$(VIEWS_CASES)/func_bad.sdc \
	  VIEWS_LIBERTY="$(slow_LIBERTY)" VIEWS_SPEF=$(VIEWS_DIR)/limestone_slow.spef VIEWS_DIR=$(VIEWS_CASES)/model \
	  VIEWS_ODB=$(VIEWS_ODB) $(OPENROAD) -exit -no_init $(VIEWS_SCRIPT) > $(VIEWS_CASES)/model.log 2>&1
	grep "^Error: .*gives 1 budgeted ports no arc, pix_tready among them" $(VIEWS_CASES)/model.log
	! VIEWS_STEP=model VIEWS_CORNER=fast VIEWS_MODE=func VIEWS_SDC=$< \
	  VIEWS_LIBERTY="$(slow_LIBERTY)" VIEWS_SPEF=$(VIEWS_DIR)/limestone_fast.spef VIEWS_DIR=$(VIEWS_CASES)/model \
	  VIEWS_ODB=$(VIEWS_ODB) $(OPENROAD) -exit -no_init $(VIEWS_SCRIPT) > $(VIEWS_CASES)/corner.log 2>&1
	grep "^Error: .*is not a fast corner view" $(VIEWS_CASES)/corner.log

# A SPEF that has lost the parasitics of the pix_tvalid output net
views_spef_case: $(VIEWS_DIR)/limestone_slow.spef
	mkdir -p $(VIEWS_CASES)
	awk '/^\*D_NET/ { block = ""; inside = 1; drop = 0 } \
	  inside { block = block $$0 "\n"; if ($$0 ~ /^\*P pix_tvalid O/) drop = 1; \
	           if ($$0 ~ /^\*END/) { if (drop) found = 1; else printf "%s", block; inside = 0 }; next } \
	  { print } END { exit !found }' $< > $(VIEWS_CASES)/slow_bad.spef
	! VIEWS_STEP=constraints VIEWS_MODE=func VIEWS_SDC=$(PROJECT_ROOT)/constraints/func.sdc \
	  VIEWS_LIBERTY="$(slow_LIBERTY)" VIEWS_SPEF=$(VIEWS_CASES)/slow_bad.spef VIEWS_DIR=$(VIEWS_CASES)/spef \
	  VIEWS_ODB=$(VIEWS_ODB) $(OPENROAD) -exit -no_init $(VIEWS_SCRIPT) > $(VIEWS_CASES)/spef.log 2>&1
	grep "^Error: .*slow_bad.spef leaves [0-9]* connected drivers without parasitics" $(VIEWS_CASES)/spef.log

# A small layout named limestone that carries Metal1 fill, given as the
# sign-off GDS
views_gds_case:
	mkdir -p $(VIEWS_CASES)/gds
	$(PYTHON_EXE) -c "import klayout.db as db; layout = db.Layout(); layout.dbu = 0.001; \
	  top = layout.create_cell('limestone'); box = db.Box(0, 0, 400000, 300000); \
	  [top.shapes(layout.layer(number, 0)).insert(box) for number in (1, 5, 8, 10, 30, 50, 67, 126, 134)]; \
	  top.shapes(layout.layer(189, 4)).insert(box); \
	  top.shapes(layout.layer(8, 22)).insert(db.Box(1000, 1000, 5000, 5000)); \
	  layout.write('$(VIEWS_CASES)/gds/filled.gds')"
	! $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/Makefile VIEWS_GDS=$(VIEWS_CASES)/gds/filled.gds \
	  VIEWS_DIR=$(VIEWS_CASES)/gds $(VIEWS_CASES)/gds/limestone_density.tsv > $(VIEWS_CASES)/gds.log 2>&1
	grep "Metal1 carries fill shapes" $(VIEWS_CASES)/gds/logs/density.log
