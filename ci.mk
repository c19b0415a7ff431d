# ----------------------------------------------------------------------------
# ci.mk  Checks that run on every landing
# ----------------------------------------------------------------------------

CI_DIR          = $(BUILD)/ci
CI_SIGNOFF      = $(SIGNOFF_CONFIG)
CI_FUNCTION     = lock,design,bench,coverage,mutants
CI_PLACED       = $(BUILD)/scan_stitch/scan_stitch
CI_LAYOUT_FILES = --def $(CI_PLACED).def --start-def $(BUILD)/place/place.def \
                  --chains $(BUILD)/scan_stitch/chains.txt --settings flow/settings.tcl --edge-pins flow/edge_pins.csv

.PHONY: check ci-model ci-function ci-eco1-function ci-equivalence ci-early ci-floorplan test-ci-floorplan test-ci-equivalence
.PHONY: ci-1g26-function ci-1g26-equivalence ci-1g26-early ci-1g26-floorplan
.PHONY: ci-lp-equivalence ci-lp-early ci-lp-floorplan
.PHONY: ci-compact-equivalence ci-compact-early ci-compact-floorplan

# ============================================================================
# Steps
# ============================================================================

ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

ci-function:
	signoff run $(CI_SIGNOFF) -j $(THREADS) --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-function

# ECO 1 on the patched copy; a patch that no longer applies stops it.
ci-eco1-function: eco1-src
	signoff run $(ECO_CONFIG) -j $(THREADS) --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-eco1-function

# The chains are stitched in this netlist, so scan_en is held low and the
# scan outputs, which the RTL ties to zero, are left out on both sides.
ci-equivalence: $(CI_PLACED).odb
	$(EQUIV) $(CI_DIR)/equivalence $(CI_PLACED).v $(BUILD)/synth/stages --hold scan_en=0 --remove-output scan_out

# The early runs of the four levels go side by side, so each runs four of
# its six timing sessions at a time. At three jobs its two audits ran one
# after the other.
CI_EARLY_JOBS ?= 4

ci-early: $(CI_PLACED).odb
	signoff run $(CI_SIGNOFF) -j $(CI_EARLY_JOBS) --early $(CI_PLACED).def --out $(BUILD)/signoff/ci-early

ci-floorplan: $(CI_PLACED).odb
	python3 scripts/check_floorplan.py $(CI_LAYOUT_FILES)

# ============================================================================
# Speed grade
# ============================================================================

ci-1g26-function: 1g26-src
	signoff run $(GRADE_CONFIG) -j $(THREADS) --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-1g26-function

# The grade's placement with its RTL, constraints and sign-off configuration
ci-1g26-equivalence: 1g26-src
	$(MAKE) --no-print-directory $(GRADE_LEVEL) ci-equivalence

ci-1g26-early:
	$(MAKE) --no-print-directory $(GRADE_LEVEL) -o $(GRADE_DIR)/scan_stitch/scan_stitch.odb ci-early

ci-1g26-floorplan:
	python3 scripts/check_floorplan.py --def $(GRADE_DIR)/scan_stitch/scan_stitch.def --start-def $(GRADE_DIR)/place/place.def \
	    --chains $(GRADE_DIR)/scan_stitch/chains.txt $(GRADE_SETTINGS)

# ============================================================================
# Low-power revision
# ============================================================================

# The revision has no function checks of its own in CI, because its design
# file, RTL and run files are those of release 1.1, which ci-eco1-function
# already runs.

# The revision's placement with the 1.1 RTL and its own sign-off
# configuration
ci-lp-equivalence: eco1-src
	$(MAKE) --no-print-directory $(LP_LEVEL) ci-equivalence

ci-lp-early:
	$(MAKE) --no-print-directory $(LP_LEVEL) -o $(LP_DIR)/scan_stitch/scan_stitch.odb ci-early

# CI lays out no release 1.1. ECO 1 left the SRAMs and placement blockages of
# 1.0 where they were, so the 1.0 placement of the same run stands in for the
# 1.1 final layout.
ci-lp-floorplan:
	python3 scripts/check_floorplan.py --def $(LP_DIR)/scan_stitch/scan_stitch.def --start-def $(LP_DIR)/place/place.def \
	    --chains $(LP_DIR)/scan_stitch/chains.txt $(LP_SETTINGS) --macros-from $(CI_PLACED).def

# ============================================================================
# Compact derivative
# ============================================================================

# The derivative's function checks are ECO 3's (eco3-function and
# compact-bench-runs), since it lays out ECO 3's patched copy.

# The derivative's placement with the ECO 3 RTL and its own sign-off
# configuration
ci-compact-equivalence: eco3-src
	$(MAKE) --no-print-directory $(COMPACT_LEVEL) ci-equivalence

ci-compact-early:
	$(MAKE) --no-print-directory $(COMPACT_LEVEL) -o $(COMPACT_DIR)/scan_stitch/scan_stitch.odb ci-early

# CI lays out no spare base to the end. Its pins are placed with the
# floorplan and never move, so the revision's placement of the same run
# stands in for the base's final DEF.
ci-compact-floorplan: COMPACT_BASE_DEF = $(LP_DIR)/scan_stitch/scan_stitch.def
ci-compact-floorplan:
	python3 scripts/check_floorplan.py --def $(COMPACT_DIR)/scan_stitch/scan_stitch.def --start-def $(COMPACT_DIR)/place/place.def \
	    --chains $(COMPACT_DIR)/scan_stitch/chains.txt $(COMPACT_SETTINGS) --spares-free

# ============================================================================
# Bad inputs
# ============================================================================

# The floorplan check must reject the CI placement with one edge pin moved.
test-ci-floorplan: $(CI_PLACED).odb
	python3 tests/cases/check_floorplan/run.py $(CI_LAYOUT_FILES)

# The proof must find a netlist with one AND gate made an OR gate unequal.
test-ci-equivalence: $(CI_PLACED).odb
	@mkdir -p $(CI_DIR)
	sed '0,/ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(CI_PLACED).v > $(CI_DIR)/broken.v
	$(EQUIV) $(CI_DIR)/equivalence-broken $(CI_DIR)/broken.v $(BUILD)/synth/stages --hold scan_en=0 --remove-output scan_out \
	    | tee $(CI_DIR)/broken.log; \
	grep -q '^equivalence: FAIL, not equivalent (exit 1)' $(CI_DIR)/broken.log \
	    && echo "test-ci-equivalence: PASS (the changed gate is found)"

# ============================================================================
# Groups
# ============================================================================

# Every step that needs no placement: the function checks, the flows through
# global placement, the bench runs and the bad-input tests of sources and
# scripts
CI_UNPLACED = ci-model ci-function ci-eco1-function ci-1g26-function eco2-function eco3-function \
              ci-flow 1g26-ci-flow lp-ci-flow compact-ci-flow \
              bench-runs eco1-bench-runs 1g26-bench-runs eco2-bench-runs test-eco2-bench-runs \
              compact-bench-runs test-eco3-bench-runs \
              test-eco1-src test-1g26-src test-eco2-tb-patch test-eco2-rtl-patch \
              test-eco3-tb-patch test-eco3-rtl-patch \
              test-spare-map test-script-checks test-sims

# Every step on a placement of this run
CI_PLACED_STEPS = test-ci-floorplan test-ci-flow ci-equivalence ci-early ci-floorplan \
                  ci-1g26-equivalence ci-1g26-early ci-1g26-floorplan \
                  ci-lp-equivalence ci-lp-early ci-lp-floorplan \
                  ci-compact-equivalence ci-compact-early ci-compact-floorplan

# A step runs only when every step it needs has passed in an earlier group.
# step                                needs
CI_NEEDS_test-ci-floorplan          = ci-flow
CI_NEEDS_test-ci-flow               = ci-flow
CI_NEEDS_ci-equivalence             = ci-flow
CI_NEEDS_ci-early                   = ci-flow
CI_NEEDS_ci-floorplan               = ci-flow
CI_NEEDS_ci-1g26-equivalence        = 1g26-ci-flow
CI_NEEDS_ci-1g26-early              = 1g26-ci-flow
CI_NEEDS_ci-1g26-floorplan          = 1g26-ci-flow
CI_NEEDS_ci-lp-equivalence          = lp-ci-flow
CI_NEEDS_ci-lp-early                = lp-ci-flow
CI_NEEDS_ci-lp-floorplan            = lp-ci-flow ci-flow
CI_NEEDS_ci-compact-equivalence     = compact-ci-flow
CI_NEEDS_ci-compact-early           = compact-ci-flow
CI_NEEDS_ci-compact-floorplan       = compact-ci-flow lp-ci-flow

# The steps on one placement run side by side, so only its equivalence
# checks the placement's stamps, and the others take it as it is (-o), as
# the levels' early runs do.
CI_FLAGS_test-ci-floorplan          = -o $(CI_PLACED).odb
CI_FLAGS_test-ci-flow               = -o $(CI_PLACED).odb
CI_FLAGS_ci-early                   = -o $(CI_PLACED).odb
CI_FLAGS_ci-floorplan               = -o $(CI_PLACED).odb

# The five function checks run two simulations each, which leaves about
# five of the 15 cores to the flows, bench runs and tests beside them. Every
# other step keeps THREADS, since the 1.0 placement's stamps hold it and a
# step on it at another count would lay 1.0 out again. The levels pin their
# own count.
CI_FUNCTION_THREADS ?= 2
CI_FUNCTION_STEPS    = ci-function ci-eco1-function ci-1g26-function eco2-function eco3-function

ci_threads = $(if $(filter $(1),$(CI_FUNCTION_STEPS)),$(CI_FUNCTION_THREADS),$(THREADS))

# ============================================================================
# All steps
# ============================================================================

CI_SUMMARY = $(CI_DIR)/summary.txt

# $(call ci_start,TARGET) starts one target in the background with its own
# log, and writes its verdict and time. A step whose needed step failed is
# not run and fails.
define ci_start
( start=$$(date +%s); \
  : > $(CI_DIR)/$(1).log; \
  failed=$$(for needed in $(CI_NEEDS_$(1)); do grep -q "^$$needed .* pass$$" $(CI_SUMMARY) || echo $$needed; done); \
  if [ -n "$$failed" ]; then \
      verdict="FAIL (not run, $$(echo $$failed) failed)"; \
  elif $(MAKE) --no-print-directory $(CI_FLAGS_$(1)) $(1) THREADS=$(call ci_threads,$(1)) > $(CI_DIR)/$(1).log 2>&1; then \
      verdict=pass; \
  else \
      verdict=FAIL; \
  fi; \
  printf '%-22s %6d s  %s\n' $(1) $$(( $$(date +%s) - start )) "$$verdict" > $(CI_DIR)/$(1).verdict ) &
endef

# $(call ci_together,TARGETS) runs independent targets side by side, then
# adds their logs and verdicts in order.
define ci_together
	@$(foreach target,$(1),$(call ci_start,$(target))) \
	wait; \
	for target in $(1); do \
	    cat $(CI_DIR)/$$target.log; \
	    if [ -f $(CI_DIR)/$$target.verdict ]; then \
	        tee -a $(CI_SUMMARY) < $(CI_DIR)/$$target.verdict; \
	    else \
	        printf '%-22s %6s    %s\n' $$target - "FAIL (no verdict)" | tee -a $(CI_SUMMARY); \
	    fi; \
	done
endef

# The patched copies are made first, since steps side by side read them. A
# copy that fails here fails again in every step that needs it.
check:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.verdict
	@: > $(CI_SUMMARY)
	@date +%s > $(CI_DIR)/start.txt
	-$(MAKE) --no-print-directory eco1-src eco2-src eco3-src 1g26-src
	$(call ci_together,$(CI_UNPLACED))
	$(call ci_together,$(CI_PLACED_STEPS))
	@echo; cat $(CI_SUMMARY); \
	printf '%-22s %6d s\n' total $$(( $$(date +%s) - $$(cat $(CI_DIR)/start.txt) )); \
	passed=$$(grep -c ' pass$$' $(CI_SUMMARY)); \
	failed=$$(grep -c ' FAIL' $(CI_SUMMARY)); \
	echo "check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
