# ----------------------------------------------------------------------------
# lp.mk  Low-power revision parakou_jc_lp of release 1.1
# ----------------------------------------------------------------------------

LP_NAME    = lp
LP_DIR    ?= $(BUILD)/$(LP_NAME)
LP_CONFIG  = signoff/$(DESIGN)_$(LP_NAME).toml
LP_LIMITS  = signoff/$(DESIGN)_$(LP_NAME).limits.toml

# The revision is the release 1.1 RTL, the ECO 1 patches on a fresh copy,
# laid out afresh in its own build folder with its own settings. Its runs
# are made at 8 threads, and a layout repeats exactly only at a fixed
# count, so the count is pinned.
LP_THREADS = 8

# The revision's settings read the spare cell script and a hook of the
# layout tool, so they join the files whose content stamps each layout stage.
LP_STAGE_FILES = flow/settings.tcl constraints/func.sdc flow/settings_$(LP_NAME).tcl flow/spares.tcl tools/hold_repair.tcl

LP_LEVEL   = BUILD=$(LP_DIR) LP_DIR=$(LP_DIR) ECO_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN) THREADS=$(LP_THREADS) \
             LEVEL_SETTINGS=flow/settings_$(LP_NAME).tcl SYNTH_SDC=constraints/synthesis_$(LP_NAME).sdc \
             SETTINGS='$(LP_STAGE_FILES)' SYNTH_VTS='LVT SLVT RVT' SIGNOFF_CONFIG=$(LP_CONFIG) \
             SIGNOFF_DIR=build/signoff/$(DESIGN)_$(LP_NAME)

.PHONY: lp-synth lp-place lp-global-route lp-gds lp-ci-flow lp-bench-runs lp-check-floorplan test-lp-check-floorplan
.PHONY: signoff-lp handoff-lp lp-picture lp-spares-picture

# ============================================================================
# Synthesis and layout
# ============================================================================

lp-synth: eco1-src
	$(MAKE) --no-print-directory $(LP_LEVEL) synth

lp-place: eco1-src
	$(MAKE) --no-print-directory $(LP_LEVEL) detail_place

lp-global-route: eco1-src
	$(MAKE) --no-print-directory $(LP_LEVEL) global_route

lp-gds: eco1-src
	$(MAKE) --no-print-directory $(LP_LEVEL) gds

lp-ci-flow: eco1-src
	$(MAKE) --no-print-directory $(LP_LEVEL) ci-flow

# ============================================================================
# Checks of the revision
# ============================================================================

# The sources are those of release 1.1, so its runs play on the patched
# copy, in the revision's own folder.
lp-bench-runs: $(ECO_SRC)/applied.sha256
	$(need_simulator)
	python3 scripts/bench_runs.py --source $(ECO_SRC) --out $(LP_DIR)/sims/bench --design-runs --run handshakes \
	    $(addprefix --phase ,$(BENCH_PHASES)) \
	    -- $(call four_state,parakou_jc_tb,$(abspath $(LP_DIR)/sims/bench/files.f))

# The overrides may not move the outline, the SRAMs or their keep-outs, and
# the SRAMs must stand exactly as in release 1.1.
LP_FROZEN_DEF ?= $(ECO_DIR)/final/$(DESIGN).def
LP_SETTINGS    = --settings flow/settings.tcl flow/settings_$(LP_NAME).tcl --edge-pins flow/edge_pins.csv
LP_FLOORPLAN   = --def $(LP_DIR)/cts/cts.def --start-def $(LP_DIR)/place/place.def \
                 --chains $(LP_DIR)/cts/chains.txt $(LP_SETTINGS) --macros-from $(LP_FROZEN_DEF) --spares-free

lp-check-floorplan:
	python3 scripts/check_floorplan.py $(LP_FLOORPLAN)

# The check must reject a moved pin, a resized die, a moved SRAM and a
# changed keep-out.
test-lp-check-floorplan:
	python3 tests/cases/check_floorplan/run.py $(LP_FLOORPLAN)

# ============================================================================
# Sign-off of the revision
# ============================================================================

# The top balances its clk spine to the mean arrival in release 1.1's
# models, 204.2 ps at SS and 125.4 ps at FF (integration notes, sections 3.1
# and 10.2), so the revision's models must stay within 10 ps of it.
LP_ARRIVALS     = --arrival-reference ss 204.2 --arrival-reference ff 125.4 --arrival-tolerance 10

LP_SIGNOFF_LOGS = $(LP_DIR)/handoff/signoff
LP_SIGNOFF      = $(LP_LEVEL) LP_FROZEN_DEF=$(LP_FROZEN_DEF) SIGNOFF_LIMITS=$(LP_LIMITS) SIGNOFF_FLOW=lp-gds \
                  SIGNOFF_FLOORPLAN='lp-check-floorplan test-lp-check-floorplan' SIGNOFF_BENCH=lp-bench-runs \
                  MODEL_OPTIONS='$(LP_ARRIVALS)'

# The revision alone, on a release 1.1 database already built
signoff-lp:
	$(MAKE) --no-print-directory signoff-level $(LP_SIGNOFF)

# Hand-off views of the revision, from its own sign-off run's parasitics
handoff-lp:
	$(MAKE) --no-print-directory handoff test-handoff $(LP_SIGNOFF)

# ============================================================================
# Picture of the final layout
# ============================================================================

# Fillers cover the final layout's rows, so the picture shows the signal
# wires of M2 to M7.
LP_PICTURE = runs/35-lp-final.png

lp-picture: $(LP_PICTURE)

$(LP_PICTURE): $(LP_DIR)/final/$(DESIGN).def flow/picture.tcl tools/tools.mk
	PICTURE_DEF=$(LP_DIR)/final/$(DESIGN).def PICTURE_OUT=$(LP_DIR)/final/layout.png PICTURE_HIDE='M1 V1 V7 M8 V8 M9' \
	    $(PICTURE) flow/picture.tcl > $(LP_DIR)/final/picture.log 2>&1 || { tail -20 $(LP_DIR)/final/picture.log; exit 1; }
	$(SHRINK) $(LP_DIR)/final/layout.png $@

# The spare base with each group framed, red on clk and blue on ring_clk.
# Fillers are left out, so that the cells show.
LP_SPARES_PICTURE = runs/37-lp-spares.png

lp-spares-picture: $(LP_SPARES_PICTURE)

$(LP_SPARES_PICTURE): $(LP_DIR)/final/$(DESIGN).def flow/spares_picture.tcl tools/tools.mk
	@mkdir -p $(LP_DIR)/spares
	PICTURE_DEF=$(LP_DIR)/final/$(DESIGN).def PICTURE_OUT=$(LP_DIR)/spares/layout.png \
	    $(PICTURE) flow/spares_picture.tcl > $(LP_DIR)/spares/picture.log 2>&1 || { tail -20 $(LP_DIR)/spares/picture.log; exit 1; }
	$(SHRINK) $(LP_DIR)/spares/layout.png $@
