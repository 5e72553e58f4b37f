# ============================================================================
# Makefile  Limestone-DSE build, checks and hand-off views
# ============================================================================

SIGNOFF_CONFIG := signoff/limestone.toml
FLOW           := $(MAKE) --no-print-directory -f flow/Makefile
RESULTS        := build/flow/results/ihp-sg13g2/limestone/base

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
.PHONY: cases
cases:
	python3 model/make_cases.py

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
.PHONY: bench mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan global_place place cts route finish
synth floorplan global_place place cts route finish:
	$(FLOW) $@

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------
.PHONY: check_floorplan early
check_floorplan: global_place
	$(FLOW) check_floorplan

early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
ci: mutants check_floorplan early

.PHONY: clean
clean:
	$(FLOW) clean
