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

ci-early: $(CI_PLACED).odb
	signoff run $(CI_SIGNOFF) -j $(THREADS) --early $(CI_PLACED).def --out $(BUILD)/signoff/ci-early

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

ci-1g26-early: 1g26-src
	$(MAKE) --no-print-directory $(GRADE_LEVEL) ci-early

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
# configuration. The early run runs beside the equivalence, so it keeps make
# off the placement's stamps (-o), which the equivalence checks and rewrites.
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

# The derivative has no function checks of its own in CI, because its RTL,
# testbench and run files are those of ECO 2, which eco2-function and
# eco2-bench-runs already run.

# The derivative's placement with the ECO 2 RTL and its own sign-off
# configuration. As for the revision, the early run keeps make off the
# placement's stamps, which the equivalence beside it checks.
ci-compact-equivalence: eco2-src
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
# All steps
# ============================================================================

# $(call ci_step,TARGET,NEEDED_STEP) runs one target and adds its verdict and
# time to the summary. A step whose needed step failed is not run and fails.
CI_SUMMARY = $(CI_DIR)/summary.txt

define ci_step
	@start=$$(date +%s); \
	if [ -n "$(2)" ] && ! grep -q '^$(2) .* pass$$' $(CI_SUMMARY); then \
	    verdict="FAIL (not run, $(2) failed)"; \
	elif $(MAKE) --no-print-directory $(1); then \
	    verdict=pass; \
	else \
	    verdict=FAIL; \
	fi; \
	printf '%-22s %6d s  %s\n' $(1) $$(( $$(date +%s) - start )) "$$verdict" | tee -a $(CI_SUMMARY)
endef

# $(call ci_together,TARGETS,NEEDED_STEP) runs independent targets side by
# side at CI_SHARED_THREADS each, then adds their logs and verdicts in order.
# A level's own settings pin its thread count over this one.
CI_SHARED_THREADS ?= 5

define ci_together
	@for target in $(1); do \
	    ( start=$$(date +%s); \
	      : > $(CI_DIR)/$$target.log; \
	      if [ -n "$(2)" ] && ! grep -q '^$(2) .* pass$$' $(CI_SUMMARY); then \
	          verdict="FAIL (not run, $(2) failed)"; \
	      elif $(MAKE) --no-print-directory $$target THREADS=$(CI_SHARED_THREADS) > $(CI_DIR)/$$target.log 2>&1; then \
	          verdict=pass; \
	      else \
	          verdict=FAIL; \
	      fi; \
	      printf '%-22s %6d s  %s\n' $$target $$(( $$(date +%s) - start )) "$$verdict" > $(CI_DIR)/$$target.verdict ) & \
	done; \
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

check:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_SUMMARY) $(CI_DIR)/*.verdict
	@date +%s > $(CI_DIR)/start.txt
	$(call ci_step,ci-model)
	$(call ci_together,ci-function ci-eco1-function ci-1g26-function eco2-function)
	$(call ci_step,ci-flow)
	$(call ci_together,1g26-ci-flow lp-ci-flow compact-ci-flow)
	$(call ci_step,bench-runs)
	$(call ci_step,eco1-bench-runs)
	$(call ci_step,1g26-bench-runs)
	$(call ci_step,eco2-bench-runs)
	$(call ci_step,test-eco2-bench-runs)
	$(call ci_step,test-eco1-src)
	$(call ci_step,test-1g26-src)
	$(call ci_step,test-eco2-tb-patch)
	$(call ci_step,test-eco2-rtl-patch)
	$(call ci_step,test-spare-map)
	$(call ci_step,test-script-checks)
	$(call ci_step,test-sims)
	$(call ci_step,test-ci-floorplan,ci-flow)
	$(call ci_step,test-ci-flow,ci-flow)
	$(call ci_step,ci-equivalence,ci-flow)
	$(call ci_step,ci-early,ci-flow)
	$(call ci_step,ci-floorplan,ci-flow)
	$(call ci_step,ci-1g26-equivalence,1g26-ci-flow)
	$(call ci_step,ci-1g26-early,1g26-ci-flow)
	$(call ci_step,ci-1g26-floorplan,1g26-ci-flow)
	$(call ci_together,ci-lp-equivalence ci-lp-early ci-lp-floorplan,lp-ci-flow)
	$(call ci_together,ci-compact-equivalence ci-compact-early ci-compact-floorplan,compact-ci-flow)
	@echo; cat $(CI_SUMMARY); \
	printf '%-22s %6d s\n' total $$(( $$(date +%s) - $$(cat $(CI_DIR)/start.txt) )); \
	passed=$$(grep -c ' pass$$' $(CI_SUMMARY)); \
	failed=$$(grep -c ' FAIL' $(CI_SUMMARY)); \
	echo "check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
