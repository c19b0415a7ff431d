# ----------------------------------------------------------------------------
# function.mk  Function checks of ECO 2
# ----------------------------------------------------------------------------

ECO2_FUNCTION = lock,design,bench,coverage,mutants

.PHONY: eco2-function eco2-bench-runs eco2-cases test-eco2-tb-patch test-eco2-bench-runs

# ============================================================================
# Sign-off function checks
# ============================================================================

eco2-function: eco2-src
	signoff run $(ECO2_CONFIG) -j $(THREADS) --only $(ECO2_FUNCTION) --out $(BUILD)/signoff/eco2-function

# ============================================================================
# Bench runs with the watches
# ============================================================================

# Every file of the design's runs alone, then the handshake run from eight
# ring_clk phases. A run listed under eco2-bench-runs/RUN in the pending
# list is run and shown as a miss.
eco2-bench-runs: $(ECO2_SRC)/applied.sha256
	$(need_simulator)
	python3 scripts/bench_runs.py --source $(ECO2_SRC) --out $(ECO2_DIR)/sims/bench --design-runs --run handshakes \
	    $(addprefix --phase ,$(BENCH_PHASES)) --pending signoff/pending --key $(ECO2_NAME)-bench-runs \
	    -- $(call four_state,parakou_jc_tb,$(abspath $(ECO2_DIR)/sims/bench/files.f))

# ============================================================================
# Run files
# ============================================================================

# The run files of release 1.4 must be those that the committed generator
# and model write.
eco2-cases:
	@rm -rf $(ECO2_DIR)/cases
	@mkdir -p $(ECO2_DIR)/cases
	python3 tests/gen_cases.py --release 1.4 --out $(ECO2_DIR)/cases > $(ECO2_DIR)/cases.log
	diff -r eco2/cases $(ECO2_DIR)/cases && echo "eco2-cases: PASS (eco2/cases written again byte for byte)"

# ============================================================================
# Bad inputs
# ============================================================================

# The copy must fail on a testbench patch whose first context line no
# longer matches.
test-eco2-tb-patch:
	@rm -rf $(ECO2_DIR)/bad_tb_patch
	@mkdir -p $(ECO2_DIR)/bad_tb_patch
	sed '0,/^ /s/^ \(.*\)$$/ \1 changed/' eco2/tb.patch > $(ECO2_DIR)/bad_tb_patch/tb.patch
	@! cmp -s eco2/tb.patch $(ECO2_DIR)/bad_tb_patch/tb.patch
	$(MAKE) --no-print-directory eco2-src ECO2_DIR=$(ECO2_DIR)/bad_tb_patch \
	    ECO2_PATCHES='$(sort $(wildcard eco/*.patch)) eco2/rtl.patch $(ECO2_DIR)/bad_tb_patch/tb.patch' \
	    > $(ECO2_DIR)/bad_tb_patch/make.log 2>&1; \
	status=$$?; grep 'FAIL' $(ECO2_DIR)/bad_tb_patch/make.log; \
	test $$status -ne 0 && grep -q 'FAIL  $(ECO2_DIR)/bad_tb_patch/tb.patch does not apply' $(ECO2_DIR)/bad_tb_patch/make.log \
	    && echo "test-eco2-tb-patch: PASS (the stale testbench patch is refused)"

# The paired run with ramp_cut must fail on its second file, for a bad run
# file and for a bad bit 51 in the RTL.
test-eco2-bench-runs: $(ECO2_SRC)/applied.sha256
	$(need_simulator)
	python3 tests/cases/eco2_bench_runs/run.py --source $(ECO2_SRC) $(ECO2_DIR)/sims/bench_bad_inputs \
	    -- $(call four_state,parakou_jc_tb,$(abspath $(ECO2_DIR)/sims/bench_bad_inputs/files.f))
