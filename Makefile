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
.PHONY: test bench mutants
test: bench

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
.PHONY: x_reset x_reset_case
x_reset:
	python3 scripts/x_reset_check.py --work build/xcheck/rtl

# The check must reject a write response that has lost its reset.
x_reset_case:
	python3 scripts/x_reset_check.py --replace rtl/cfg_regs.v=tests/cases/x_reset_bad.v \
	  --work build/xcheck/bad | grep "^X RESET FAIL.*cfg_bvalid unknown"

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan global_place place cts route finish
synth floorplan global_place place cts route finish:
	$(FLOW) $@

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------
.PHONY: check_placed check_floorplan check_scan scan_shift early placed_checks
check_placed check_floorplan check_scan scan_shift: global_place
	$(FLOW) $@

early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb

placed_checks: check_placed check_floorplan check_scan scan_shift early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# ci-flow is the same run without the mutants, for work on the flow.
.PHONY: ci ci-flow
ci: mutants x_reset x_reset_case placed_checks

ci-flow: bench x_reset x_reset_case placed_checks

.PHONY: clean
clean:
	$(FLOW) clean
