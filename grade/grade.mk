# ----------------------------------------------------------------------------
# grade.mk  Speed grade parakou_jc_1g26, laid out at 793 ps
# ----------------------------------------------------------------------------

GRADE_NAME     = 1g26
GRADE_DIR     ?= $(BUILD)/$(GRADE_NAME)
GRADE_SRC      = $(GRADE_DIR)/src
GRADE_PATCH    = grade/rtl.patch
GRADE_DESIGN   = grade/$(DESIGN)_$(GRADE_NAME).json
GRADE_CONFIG   = signoff/$(DESIGN)_$(GRADE_NAME).toml
GRADE_SOURCES  = $(wildcard rtl/*.sv tb/*.sv sim/*.v tests/cases/*.hex eco/cases/*.hex grade/cases/*.hex)

# The grade runs the 1.0 flow in its own build folder, with its settings
# and constraints named here. Its runs were made at 8 threads, and a layout
# repeats exactly only at a fixed count, so the count is pinned.
GRADE_THREADS = 8
GRADE_LEVEL = BUILD=$(GRADE_DIR) GRADE_DIR=$(GRADE_DIR) DESIGN_JSON=$(GRADE_DESIGN) THREADS=$(GRADE_THREADS) \
              LEVEL_SETTINGS=flow/settings_$(GRADE_NAME).tcl \
              FUNC_SDC=constraints/func_$(GRADE_NAME).sdc SYNTH_SDC=constraints/synthesis_$(GRADE_NAME).sdc \
              SIGNOFF_CONFIG=$(GRADE_CONFIG) SIGNOFF_DIR=build/signoff/$(DESIGN)_$(GRADE_NAME) \
              SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT)

.PHONY: 1g26-src test-1g26-src 1g26-synth 1g26-place 1g26-global-route 1g26-gds 1g26-ci-flow
.PHONY: 1g26-bench-runs 1g26-check-floorplan test-1g26-check-floorplan signoff-1g26 handoff-1g26 1g26-picture

# ============================================================================
# Patched sources
# ============================================================================

# Release 1.1 is the ECO 1 patches on a fresh copy, and the grade's patch
# goes on top. A hunk that needs fuzz fails, as for ECO 1.
1g26-src: $(GRADE_SRC)/applied.sha256

$(GRADE_SRC)/inputs.sha256: FORCE
	$(call stamp,$(GRADE_SOURCES) $(ECO_PATCHES) $(GRADE_PATCH) $(GRADE_DESIGN) grade/grade.mk,)

# The copy holds the run files of all three releases, so that bench runs
# take it as a checkout.
$(GRADE_SRC)/applied.sha256: $(GRADE_SRC)/inputs.sha256
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/sim $(GRADE_SRC)/tests $(GRADE_SRC)/eco $(GRADE_SRC)/grade
	cp -r rtl tb sim $(GRADE_SRC)/
	mkdir -p $(GRADE_SRC)/tests $(GRADE_SRC)/eco $(GRADE_SRC)/grade
	cp -r tests/cases $(GRADE_SRC)/tests/
	cp -r eco/cases $(GRADE_SRC)/eco/
	if [ -d grade/cases ]; then cp -r grade/cases $(GRADE_SRC)/grade/; fi
	for patch in $(ECO_PATCHES) $(GRADE_PATCH); do \
	    patch -p1 -d $(GRADE_SRC) --fuzz=0 --no-backup-if-mismatch --batch --quiet < $$patch || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	sed 's#"$(GRADE_SRC)/#"#' $(GRADE_DESIGN) > $(GRADE_SRC)/design.json
	cd $(GRADE_SRC) && sha256sum rtl/*.sv tb/*.sv > applied.sha256

# The copy must fail on a grade patch whose first context line no longer
# matches.
test-1g26-src:
	@rm -rf $(GRADE_DIR)/bad_patch
	@mkdir -p $(GRADE_DIR)/bad_patch
	sed '0,/^ /s/^ \(.*\)$$/ \1 changed/' $(GRADE_PATCH) > $(GRADE_DIR)/bad_patch/rtl.patch
	@! cmp -s $(GRADE_PATCH) $(GRADE_DIR)/bad_patch/rtl.patch
	$(MAKE) --no-print-directory 1g26-src GRADE_DIR=$(GRADE_DIR)/bad_patch GRADE_PATCH=$(GRADE_DIR)/bad_patch/rtl.patch \
	    > $(GRADE_DIR)/bad_patch/make.log 2>&1; \
	status=$$?; grep 'FAIL' $(GRADE_DIR)/bad_patch/make.log; \
	test $$status -ne 0 && grep -q 'FAIL  $(GRADE_DIR)/bad_patch/rtl.patch does not apply' $(GRADE_DIR)/bad_patch/make.log \
	    && echo "test-1g26-src: PASS (the stale patch is refused)"

# ============================================================================
# Synthesis and layout
# ============================================================================

1g26-synth: 1g26-src
	$(MAKE) --no-print-directory $(GRADE_LEVEL) synth

1g26-place: 1g26-src
	$(MAKE) --no-print-directory $(GRADE_LEVEL) detail_place

1g26-global-route: 1g26-src
	$(MAKE) --no-print-directory $(GRADE_LEVEL) global_route

1g26-gds: 1g26-src
	$(MAKE) --no-print-directory $(GRADE_LEVEL) gds

1g26-ci-flow: 1g26-src
	$(MAKE) --no-print-directory $(GRADE_LEVEL) ci-flow

# ============================================================================
# Checks of the grade
# ============================================================================

# ring_clk starts at eight points spread over one clk period of 793 ps. A
# run listed in the pending list under 1g26-bench-runs/RUN is run and shown
# as a miss.
GRADE_BENCH_PHASES = 0.000 0.099 0.198 0.297 0.397 0.496 0.595 0.694

1g26-bench-runs: $(GRADE_SRC)/applied.sha256
	$(need_simulator)
	python3 scripts/bench_runs.py --source $(GRADE_SRC) --out $(GRADE_DIR)/sims/bench --design-runs \
	    --run ../../grade/cases/handshakes $(addprefix --phase ,$(GRADE_BENCH_PHASES)) \
	    --pending signoff/pending --key $(GRADE_NAME)-bench-runs \
	    -- $(call four_state,parakou_jc_tb,$(abspath $(GRADE_DIR)/sims/bench/files.f))

# The overrides may not move the outline, the SRAMs or their keep-outs, and
# the SRAMs must stand exactly as in release 1.1. ring_clk flops may stand
# only in the chains whose scan inputs the grade's constraints time from
# ring_clk (ring_scan_inputs), since any other chain would take a ring_clk
# flop's input on a clk budget.
GRADE_RING_CHAINS = $(shell sed -n 's/^set ring_scan_inputs .*{\(.*\)}.*/\1/p' constraints/func_$(GRADE_NAME).sdc | grep -o '[0-9][0-9]*')
GRADE_SETTINGS    = --settings flow/settings.tcl flow/settings_$(GRADE_NAME).tcl --edge-pins flow/edge_pins.csv \
                    --ring-chains $(GRADE_RING_CHAINS)
GRADE_FROZEN_DEF ?= $(ECO_DIR)/final/$(DESIGN).def
GRADE_FLOORPLAN   = --def $(GRADE_DIR)/cts/cts.def --start-def $(GRADE_DIR)/place/place.def \
                    --chains $(GRADE_DIR)/cts/chains.txt $(GRADE_SETTINGS) --macros-from $(GRADE_FROZEN_DEF)

1g26-check-floorplan:
	python3 scripts/check_floorplan.py $(GRADE_FLOORPLAN)

# The check must reject a moved pin, a resized die, a moved SRAM, a changed
# keep-out and ring_clk flops in another chain.
test-1g26-check-floorplan:
	python3 tests/cases/check_floorplan/run.py $(GRADE_FLOORPLAN)

# ============================================================================
# Sign-off of the grade
# ============================================================================

# The level's steps run the 1.0 targets with the grade's build folder,
# settings, constraints and limits. Its own steps are the floorplan check
# and the bench runs of the patched copy.
GRADE_SIGNOFF_LOGS = $(GRADE_DIR)/handoff/signoff
GRADE_SIGNOFF      = $(GRADE_LEVEL) GRADE_FROZEN_DEF=$(GRADE_FROZEN_DEF) \
                     SIGNOFF_LIMITS=signoff/$(DESIGN)_$(GRADE_NAME).limits.toml SIGNOFF_FLOW=1g26-gds \
                     SIGNOFF_FLOORPLAN='1g26-check-floorplan test-1g26-check-floorplan' SIGNOFF_BENCH=1g26-bench-runs

# The grade alone, on a release 1.1 database already built
signoff-1g26:
	$(MAKE) --no-print-directory signoff-level $(GRADE_SIGNOFF)

# Hand-off views of the grade, from its own sign-off run's parasitics
handoff-1g26:
	$(MAKE) --no-print-directory handoff test-handoff $(GRADE_SIGNOFF)

# ============================================================================
# Picture of the final layout
# ============================================================================

# Committed with the run record of the grade's release run. Fillers cover
# the final layout's rows, so the picture shows the signal wires of M2 to M7.
GRADE_PICTURE = runs/27-grade-final.png

1g26-picture: $(GRADE_PICTURE)

$(GRADE_PICTURE): $(GRADE_DIR)/final/$(DESIGN).def flow/picture.tcl tools/tools.mk
	PICTURE_DEF=$(GRADE_DIR)/final/$(DESIGN).def PICTURE_OUT=$(GRADE_DIR)/final/layout.png PICTURE_HIDE='M1 V1 V7 M8 V8 M9' \
	    $(PICTURE) flow/picture.tcl > $(GRADE_DIR)/final/picture.log 2>&1 || { tail -20 $(GRADE_DIR)/final/picture.log; exit 1; }
	$(SHRINK) $(GRADE_DIR)/final/layout.png $@
