# ----------------------------------------------------------------------------
# function.mk  Function checks of ECO 3
# ----------------------------------------------------------------------------

# The compact derivative is the only level that carries ECO 3.
ECO3_CONFIG   = signoff/$(DESIGN)_compact.toml
ECO3_FUNCTION = lock,design,bench,coverage,mutants

.PHONY: eco3-function eco3-cases test-eco3-tb-patch test-eco3-bench-runs

# ============================================================================
# Sign-off function checks
# ============================================================================

eco3-function: eco3-src
	signoff run $(ECO3_CONFIG) -j $(THREADS) --only $(ECO3_FUNCTION) --out $(BUILD)/signoff/eco3-function

# ============================================================================
# Run files
# ============================================================================

# The run files of release 1.6 must be those that the committed generator
# and model write.
eco3-cases:
	@rm -rf $(ECO3_DIR)/cases
	@mkdir -p $(ECO3_DIR)/cases
	python3 tests/gen_cases.py --release 1.6 --out $(ECO3_DIR)/cases > $(ECO3_DIR)/cases.log
	diff -r eco3/cases $(ECO3_DIR)/cases && echo "eco3-cases: PASS (eco3/cases written again byte for byte)"

# ============================================================================
# Bad inputs
# ============================================================================

# The copy must fail on a testbench patch whose first context line no
# longer matches.
test-eco3-tb-patch:
	@rm -rf $(ECO3_DIR)/bad_tb_patch
	@mkdir -p $(ECO3_DIR)/bad_tb_patch
	sed '0,/^ /s/^ \(.*\)$$/ \1 changed/' eco3/tb.patch > $(ECO3_DIR)/bad_tb_patch/tb.patch
	@! cmp -s eco3/tb.patch $(ECO3_DIR)/bad_tb_patch/tb.patch
	$(MAKE) --no-print-directory eco3-src ECO3_DIR=$(ECO3_DIR)/bad_tb_patch \
	    ECO3_PATCHES='$(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch)) eco3/rtl.patch $(ECO3_DIR)/bad_tb_patch/tb.patch' \
	    > $(ECO3_DIR)/bad_tb_patch/make.log 2>&1; \
	status=$$?; grep 'FAIL' $(ECO3_DIR)/bad_tb_patch/make.log; \
	test $$status -ne 0 && grep -q 'FAIL  $(ECO3_DIR)/bad_tb_patch/tb.patch does not apply' $(ECO3_DIR)/bad_tb_patch/make.log \
	    && echo "test-eco3-tb-patch: PASS (the stale testbench patch is refused)"

# The pair delay+commit_capture must pass on the copy and fail on its
# second file on the release 1.4 RTL, on a snapshot freeze bit that lags
# and for three bad run files.
test-eco3-bench-runs: $(ECO3_SRC)/applied.sha256
	$(need_simulator)
	python3 tests/cases/eco3_bench_runs/run.py --source $(ECO3_SRC) $(ECO3_DIR)/sims/bench_bad_inputs \
	    -- $(call four_state,parakou_jc_tb,$(abspath $(ECO3_DIR)/sims/bench_bad_inputs/files.f))
