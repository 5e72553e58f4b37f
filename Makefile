# ============================================================================
# Makefile  Limestone-DSE build, checks and hand-off views
# ============================================================================

SIGNOFF_CONFIG := signoff/limestone.toml
FLOW           := $(MAKE) --no-print-directory -f flow/Makefile
RESULTS        := build/flow/results/ihp-sg13g2/limestone/base
FINAL_VARIANT  ?= teco
FINAL          := build/flow/results/ihp-sg13g2/limestone/$(FINAL_VARIANT)
export FINAL_VARIANT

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
# Checks on the routed design
# ----------------------------------------------------------------------------
# The placed checks run again on the final database, with the halos held.
# The clock-tree check reads the extracted parasitics of the hand-off views,
# at the slow and the fast corner, each in a session of its own. The views
# are read back against the flat block, and each view check is given a bad
# input that it must reject.
FINAL_ODB   := $(FINAL)/6_final.odb
VIEWS_DIR   := $(abspath build/flow)/views
FINAL_CHECK := $(FLOW) -k PLACED_ODB=$(FINAL_ODB) CHECK_ARGS= SCAN_DIR=$(abspath build/flow)/scan_final
FINAL_CLOCK := $(FLOW) CTS_ODB=$(FINAL_ODB)

.PHONY: final_checks
final_checks: views
	status=0; \
	$(FINAL_CHECK) check_placed check_floorplan check_scan scan_shift || status=1; \
	$(FINAL_CLOCK) CLOCK_SPEF=$(VIEWS_DIR)/limestone_slow.spef check_clocks || status=1; \
	$(FINAL_CLOCK) CLOCK_CORNER=fast CLOCK_SPEF=$(VIEWS_DIR)/limestone_fast.spef check_clocks || status=1; \
	$(FLOW) density || status=1; \
	$(FLOW) views_readback || status=1; \
	$(FLOW) check_cases density_case views_cases || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The second static IR workload is the random-data shift of the scan run, a
# variant of the same configuration (limestone-shift) that differs in power
# and drop only. It is judged in full, so that it has a verdict of its own:
# run with --only power,ir (to run r26) its verdict was SIGNOFF PARTIAL by
# construction. Both runs and every own check go ahead after a failure, and
# the target fails at the end if any of them failed. They run one after
# another. On run r32 the two sign-off runs and the own checks ran side by
# side, and the kernel stopped the functional run for want of memory (its
# process held 8.9 GB of the machine's 47 GB) twenty minutes in.
SHIFT_IR := -D ir=shift -D ir_run=test=scan -D ir_from=shift_from_ns -D ir_to=shift_to_ns

.PHONY: signoff views finish_stamped eco teco final
# The flow runs again only when the content of its inputs has changed
# (flow/teco.mk); 'make finish' runs ORFS's own date-driven make.
finish_stamped:
	$(FLOW) finish_stamped

views: final
	$(FLOW) views

# Post-route repair of the routed database as a flow variant (ECO_VARIANT),
# and the timing ECO on its result (TECO_VARIANT, flow/teco.mk). Each runs
# again only when the content of its inputs has changed. FINAL_VARIANT names
# the final database: base, eco or teco.
eco: finish_stamped
	$(FLOW) eco_stamped

teco: eco
	$(FLOW) teco_stamped

ifeq ($(FINAL_VARIANT),base)
final: finish_stamped
else ifeq ($(FINAL_VARIANT),eco)
final: eco
else
final: teco
endif

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the same two runs.
SIGNOFF_FLAGS ?=

signoff:
	status=0; \
	$(MAKE) --no-print-directory -k final x_reset x_reset_case views final_checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D final=$(FINAL_VARIANT) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D final=$(FINAL_VARIANT) $(SHIFT_IR) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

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
