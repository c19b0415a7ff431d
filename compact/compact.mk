# ----------------------------------------------------------------------------
# compact.mk  Compact derivative parakou_jc_compact
# ----------------------------------------------------------------------------

COMPACT_NAME    = compact
COMPACT_DIR    ?= $(BUILD)/$(COMPACT_NAME)
COMPACT_DESIGN  = $(COMPACT_NAME)/$(DESIGN)_$(COMPACT_NAME).json
COMPACT_CONFIG  = signoff/$(DESIGN)_$(COMPACT_NAME).toml
COMPACT_LIMITS  = signoff/$(DESIGN)_$(COMPACT_NAME).limits.toml
COMPACT_EDGES   = flow/edge_pins_$(COMPACT_NAME).csv

# The release 1.4 function with ECO 3, the ECO 1, ECO 2 and ECO 3 patches on
# the copy that ECO 3 builds, laid out afresh at the revision's pinned thread
# count.
COMPACT_THREADS     = $(LP_THREADS)
COMPACT_STAGE_FILES = $(LP_STAGE_FILES) flow/settings_$(COMPACT_NAME).tcl

COMPACT_LEVEL = BUILD=$(COMPACT_DIR) COMPACT_DIR=$(COMPACT_DIR) ECO_DIR=$(ECO_DIR) LP_DIR=$(LP_DIR) ECO2_DIR=$(ECO2_DIR) ECO3_DIR=$(ECO3_DIR) \
                DESIGN_JSON=$(COMPACT_DESIGN) THREADS=$(COMPACT_THREADS) \
                LEVEL_SETTINGS=flow/settings_$(COMPACT_NAME).tcl SYNTH_SDC=constraints/synthesis_$(LP_NAME).sdc \
                SETTINGS='$(COMPACT_STAGE_FILES)' SYNTH_VTS='LVT SLVT RVT' SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
                SIGNOFF_DIR=build/signoff/$(DESIGN)_$(COMPACT_NAME) EDGE_PINS=$(COMPACT_EDGES)

.PHONY: compact-synth compact-floorplan compact-place compact-global-route compact-gds compact-ci-flow
.PHONY: compact-bench-runs compact-check-floorplan test-compact-check-floorplan signoff-compact handoff-compact

# ============================================================================
# Synthesis and layout
# ============================================================================

compact-synth: eco3-src
	$(MAKE) --no-print-directory $(COMPACT_LEVEL) synth

compact-floorplan: eco3-src
	$(MAKE) --no-print-directory $(COMPACT_LEVEL) floorplan

compact-place: eco3-src
	$(MAKE) --no-print-directory $(COMPACT_LEVEL) detail_place

compact-global-route: eco3-src
	$(MAKE) --no-print-directory $(COMPACT_LEVEL) global_route

compact-gds: eco3-src
	$(MAKE) --no-print-directory $(COMPACT_LEVEL) gds

compact-ci-flow: eco3-src
	$(MAKE) --no-print-directory $(COMPACT_LEVEL) ci-flow

# ============================================================================
# Checks of the derivative
# ============================================================================

# The runs of ECO 3's patched copy, in the derivative's own folder
compact-bench-runs: $(ECO3_SRC)/applied.sha256
	$(need_simulator)
	python3 scripts/bench_runs.py --source $(ECO3_SRC) --out $(COMPACT_DIR)/sims/bench --design-runs --run handshakes \
	    $(addprefix --phase ,$(BENCH_PHASES)) --pending signoff/pending --key $(COMPACT_NAME)-bench-runs \
	    -- $(call four_state,parakou_jc_tb,$(abspath $(COMPACT_DIR)/sims/bench/files.f))

COMPACT_BASE_DEF ?= $(LP_DIR)/final/$(DESIGN).def
COMPACT_SETTINGS  = --settings flow/settings.tcl flow/settings_$(LP_NAME).tcl flow/settings_$(COMPACT_NAME).tcl \
                    --edge-pins $(COMPACT_EDGES) --outline 164.052 109.350 160.812 107.190 --order-from $(COMPACT_BASE_DEF)
COMPACT_FLOORPLAN = --def $(COMPACT_DIR)/cts/cts.def --start-def $(COMPACT_DIR)/place/place.def \
                    --chains $(COMPACT_DIR)/cts/chains.txt $(COMPACT_SETTINGS) --spares-free

compact-check-floorplan:
	python3 scripts/check_floorplan.py $(COMPACT_FLOORPLAN)

test-compact-check-floorplan:
	python3 tests/cases/check_floorplan/run.py $(COMPACT_FLOORPLAN)

# ============================================================================
# Sign-off of the derivative
# ============================================================================

# The derivative's clk arrival is its own, so the models are held to the
# insertion cap alone.
COMPACT_SIGNOFF_LOGS = $(COMPACT_DIR)/handoff/signoff
COMPACT_SIGNOFF      = $(COMPACT_LEVEL) SIGNOFF_LIMITS=$(COMPACT_LIMITS) SIGNOFF_FLOW=compact-gds \
                       SIGNOFF_FLOORPLAN='compact-check-floorplan test-compact-check-floorplan' \
                       SIGNOFF_BENCH=compact-bench-runs

signoff-compact:
	$(MAKE) --no-print-directory signoff-level $(COMPACT_SIGNOFF)

handoff-compact:
	$(MAKE) --no-print-directory handoff test-handoff $(COMPACT_SIGNOFF)

# ============================================================================
# Picture of the final layout
# ============================================================================

# Fillers cover the final layout's rows, so the picture shows the signal
# wires of M2 to M7.
COMPACT_PICTURE = runs/44-compact-final.png

.PHONY: compact-picture

compact-picture: $(COMPACT_PICTURE)

$(COMPACT_PICTURE): $(COMPACT_DIR)/final/$(DESIGN).def flow/picture.tcl tools/tools.mk
	PICTURE_DEF=$(COMPACT_DIR)/final/$(DESIGN).def PICTURE_OUT=$(COMPACT_DIR)/final/layout.png PICTURE_HIDE='M1 V1 V7 M8 V8 M9' \
	    $(PICTURE) flow/picture.tcl > $(COMPACT_DIR)/final/picture.log 2>&1 || { tail -20 $(COMPACT_DIR)/final/picture.log; exit 1; }
	$(SHRINK) $(COMPACT_DIR)/final/layout.png $@
