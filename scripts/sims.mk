# ----------------------------------------------------------------------------
# sims.mk  Scan shift, reset, clock tree and bench checks
# ----------------------------------------------------------------------------

SIM_STAGES   ?= scan_stitch finish
CLOCK_STAGE  ?= finish
SIM_THREADS  ?= 2
SPEF         ?=

# ring_clk starts at eight points spread over one clk period
BENCH_PHASES ?= 0.000 0.111 0.222 0.333 0.444 0.556 0.667 0.778

SIMS_DIR      = $(BUILD)/sims

# The clock tree stage restitches the chains, so a netlist from before it
# takes the list of the first stitch and a later one the list of the second.
PRE_TREE_STAGES = scan_stitch detail_place
chain_stage     = $(if $(filter $(1),$(PRE_TREE_STAGES)),scan_stitch,cts)
scan_chains     = $(BUILD)/$(call chain_stage,$(1))/chains.txt

.PHONY: sims scan-shift reset-xcheck reset-xcheck-rtl clock-tree bench-runs
.PHONY: test-sims test-scan-shift test-reset-xcheck test-clock-tree test-bench-runs

sims: scan-shift reset-xcheck clock-tree

test-sims: test-scan-shift test-reset-xcheck test-clock-tree test-bench-runs

# The four-state simulator is named in tools/tools.mk, as a function of the
# top module, the file list and the thread count.
four_state = $(call FOUR_STATE_SIM,$(1),$(2),$(SIM_THREADS))

need_simulator = @test -n "$(strip $(call four_state,top,files.f))" || \
    { echo "FAIL  FOUR_STATE_SIM is not set (tools/tools.mk)"; exit 1; }

# ============================================================================
# Netlists of the layout stages
# ============================================================================

# Both clocks pulse together with scan_en high, and every chain must return
# its patterns after exactly its length, with the inversion chains.txt gives.
define sim_stage
scan-shift-$(1): $(BUILD)/$(1)/$(1).odb $(BUILD)/$(call chain_stage,$(1))/$(call chain_stage,$(1)).odb
	$$(need_simulator)
	python3 scripts/scan_shift/scan_shift.py --netlist $(BUILD)/$(1)/$(1).v --chains $(call scan_chains,$(1)) \
	    --out $(SIMS_DIR)/scan_shift/$(1) -- $$(call four_state,scan_shift_tb,$(SIMS_DIR)/scan_shift/$(1)/files.f)

reset-xcheck-$(1): $(BUILD)/$(1)/$(1).odb
	$$(need_simulator)
	python3 scripts/reset_xcheck/reset_xcheck.py --netlist $(BUILD)/$(1)/$(1).v \
	    --out $(SIMS_DIR)/reset_xcheck/$(1) -- $$(call four_state,reset_xcheck_tb,$(SIMS_DIR)/reset_xcheck/$(1)/files.f)

.PHONY: scan-shift-$(1) reset-xcheck-$(1)
endef

$(foreach stage,$(SIM_STAGES),$(eval $(call sim_stage,$(stage))))

scan-shift: $(addprefix scan-shift-,$(SIM_STAGES))

reset-xcheck: reset-xcheck-rtl $(addprefix reset-xcheck-,$(SIM_STAGES))

# ============================================================================
# RTL
# ============================================================================

reset-xcheck-rtl:
	$(need_simulator)
	python3 scripts/reset_xcheck/reset_xcheck.py --design $(DESIGN_JSON) \
	    --out $(SIMS_DIR)/reset_xcheck/rtl -- $(call four_state,reset_xcheck_tb,$(SIMS_DIR)/reset_xcheck/rtl/files.f)

# Every run of the testbench with the SRAM pin watch and the clone check of
# jc_phase bound in, then the handshake run from eight ring_clk phases.
bench-runs:
	$(need_simulator)
	python3 scripts/bench_runs.py --out $(SIMS_DIR)/bench --design-runs --run handshakes \
	    $(addprefix --phase ,$(BENCH_PHASES)) \
	    -- $(call four_state,parakou_jc_tb,$(abspath $(SIMS_DIR)/bench/files.f))

# ============================================================================
# Clock tree
# ============================================================================

# SPEF=FILE uses extracted parasitics in place of the placement estimate.
clock-tree: $(BUILD)/$(CLOCK_STAGE)/$(CLOCK_STAGE).odb
	@mkdir -p $(SIMS_DIR)/clock_tree
	CLOCK_TREE_STAGE=$(CLOCK_STAGE) SPEF=$(SPEF) THREADS=$(SIM_THREADS) \
	    $(LAYOUT) scripts/clock_tree.tcl > $(SIMS_DIR)/clock_tree/$(CLOCK_STAGE).log 2>&1 || \
	    { tail -20 $(SIMS_DIR)/clock_tree/$(CLOCK_STAGE).log; exit 1; }
	@cat $(SIMS_DIR)/clock_tree/$(CLOCK_STAGE).rpt
	@tail -1 $(SIMS_DIR)/clock_tree/$(CLOCK_STAGE).log

# ============================================================================
# Bad inputs
# ============================================================================

# Each passes only when its script fails on the case, for the stated reason.
test-scan-shift:
	$(need_simulator)
	python3 tests/cases/scan_shift/run.py $(SIMS_DIR)/scan_shift/broken_chain \
	    -- $(call four_state,scan_shift_tb,$(SIMS_DIR)/scan_shift/broken_chain/files.f)

test-reset-xcheck:
	$(need_simulator)
	python3 tests/cases/reset_xcheck/run.py $(SIMS_DIR)/reset_xcheck/bad_inputs \
	    -- $(call four_state,reset_xcheck_tb,$(SIMS_DIR)/reset_xcheck/bad_inputs/files.f)

test-bench-runs:
	$(need_simulator)
	python3 tests/cases/bench_runs/run.py $(SIMS_DIR)/bench_bad_inputs \
	    -- $(call four_state,parakou_jc_tb,$(abspath $(SIMS_DIR)/bench_bad_inputs/files.f))

test-clock-tree:
	THREADS=$(SIM_THREADS) python3 tests/cases/clock_tree/run.py $(LAYOUT)
