# ----------------------------------------------------------------------------
# eco2.mk  ECO 2 in metal on the spare base of the revision
# ----------------------------------------------------------------------------

ECO2_NAME    = eco2
ECO2_DIR    ?= $(BUILD)/$(ECO2_NAME)
ECO2_SRC     = $(ECO2_DIR)/src
ECO2_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch))
ECO2_SOURCES = $(wildcard rtl/*.sv tb/*.sv sim/*.v tests/cases/*.hex eco/cases/*.hex eco2/cases/*.hex)
ECO2_DESIGN  = eco2/$(DESIGN)_eco2.json
ECO2_CONFIG  = signoff/$(DESIGN)_eco2.toml

.PHONY: eco2-src

# ============================================================================
# Patched sources
# ============================================================================

# ECO 1's patches and then ECO 2's go onto a fresh copy of the 1.0 sources.
# A hunk that needs fuzz fails the build.
eco2-src: $(ECO2_SRC)/applied.sha256

$(ECO2_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO2_SOURCES) $(ECO2_PATCHES) $(ECO2_DESIGN) eco2/eco2.mk,)

$(ECO2_SRC)/applied.sha256: $(ECO2_SRC)/inputs.sha256
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/sim $(ECO2_SRC)/tests $(ECO2_SRC)/eco $(ECO2_SRC)/eco2
	cp -r rtl tb sim $(ECO2_SRC)/
	mkdir -p $(ECO2_SRC)/tests $(ECO2_SRC)/eco $(ECO2_SRC)/eco2
	cp -r tests/cases $(ECO2_SRC)/tests/
	cp -r eco/cases $(ECO2_SRC)/eco/
	if [ -d eco2/cases ]; then cp -r eco2/cases $(ECO2_SRC)/eco2/; fi
	for patch in $(ECO2_PATCHES); do \
	    patch -p1 -d $(ECO2_SRC) --fuzz=0 --no-backup-if-mismatch --batch --quiet < $$patch || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	sed 's#"$(ECO2_SRC)/#"#' $(ECO2_DESIGN) > $(ECO2_SRC)/design.json
	cd $(ECO2_SRC) && sha256sum rtl/*.sv tb/*.sv > applied.sha256

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The revision's script and settings, so that the cones come out of the
# same synthesis as the base.
ECO2_SYNTH = BUILD=$(ECO2_DIR) ECO2_DIR=$(ECO2_DIR) DESIGN_JSON=$(ECO2_DESIGN) THREADS=$(LP_THREADS) \
             LEVEL_SETTINGS=flow/settings_$(LP_NAME).tcl SYNTH_SDC=constraints/synthesis_$(LP_NAME).sdc \
             SYNTH_VTS='LVT SLVT RVT'

.PHONY: eco2-synth eco2-map eco2-layout eco2-gds test-eco2-rtl-patch test-eco2-map test-spare-map

eco2-synth: $(ECO2_SRC)/applied.sha256
	$(MAKE) --no-print-directory $(ECO2_SYNTH) synth

# ============================================================================
# Cones on the spare cells of the base
# ============================================================================

# The spare base is the revision's final layout.
ECO2_START ?= $(LP_DIR)
ECO2_BASE   = $(ECO2_START)/final/$(DESIGN)
# A register named here gets a spare delay cell in front of its data pin.
ECO2_PADS  ?=
ECO2_MAP    = python3 scripts/spare_map.py --new $(ECO2_DIR)/synth/$(DESIGN).v --start $(ECO2_BASE).v --def $(ECO2_BASE).def \
              --settings flow/settings.tcl --liberty $(ECO_LIBERTY)

eco2-map: $(ECO2_DIR)/map/patch.tcl

$(ECO2_DIR)/map/inputs.sha256: eco2-synth FORCE
	$(call stamp,$(ECO2_DIR)/synth/$(DESIGN).v $(ECO2_BASE).v $(ECO2_BASE).def eco2/registers.txt scripts/spare_map.py scripts/eco_cones.py,PADS=$(ECO2_PADS))

$(ECO2_DIR)/map/patch.tcl: $(ECO2_DIR)/map/inputs.sha256
	$(ECO2_MAP) --registers eco2/registers.txt $(addprefix --pad ,$(ECO2_PADS)) --tcl $@ --report $(ECO2_DIR)/map/map.rpt

# ============================================================================
# Bad inputs
# ============================================================================

# The copy must fail on an RTL patch whose first context line no longer
# matches.
test-eco2-rtl-patch:
	@rm -rf $(ECO2_DIR)/bad_patch
	@mkdir -p $(ECO2_DIR)/bad_patch
	sed '0,/^ /s/^ \(.*\)$$/ \1 changed/' eco2/rtl.patch > $(ECO2_DIR)/bad_patch/rtl.patch
	@! cmp -s eco2/rtl.patch $(ECO2_DIR)/bad_patch/rtl.patch
	$(MAKE) --no-print-directory eco2-src ECO2_DIR=$(ECO2_DIR)/bad_patch \
	    ECO2_PATCHES='$(sort $(wildcard eco/*.patch)) $(ECO2_DIR)/bad_patch/rtl.patch' \
	    > $(ECO2_DIR)/bad_patch/make.log 2>&1; \
	status=$$?; grep 'FAIL' $(ECO2_DIR)/bad_patch/make.log; \
	test $$status -ne 0 && grep -q 'FAIL  $(ECO2_DIR)/bad_patch/rtl.patch does not apply' $(ECO2_DIR)/bad_patch/make.log \
	    && echo "test-eco2-rtl-patch: PASS (the stale patch is refused)"

# The mapping must refuse a register list that does not match the two
# netlists, a gate budget the cones exceed and a patch with swapped pins.
test-eco2-map: $(ECO2_DIR)/map/patch.tcl
	python3 tests/cases/spare_map/run.py --patch $(ECO2_DIR)/map/patch.tcl -- $(ECO2_MAP)

# The same refusals, and one mapping, on the small netlists of the test
test-spare-map:
	python3 tests/cases/spare_map/run.py --small -- python3 scripts/spare_map.py --settings flow/settings.tcl --liberty $(ECO_LIBERTY)

# ============================================================================
# Layout ECO on the routed spare base
# ============================================================================

# The router's result depends on the thread count, so it is pinned.
ECO2_THREADS = 4
ECO2_TOOL    = ECO2_DIR=$(ECO2_DIR) ECO2_START=$(ECO2_START) BUILD_DIR=$(ECO2_DIR) THREADS=$(ECO2_THREADS) \
               LEVEL_SETTINGS=flow/settings_$(LP_NAME).tcl

eco2-layout: $(ECO2_DIR)/finish/finish.odb

$(ECO2_DIR)/eco/inputs.sha256: $(ECO2_DIR)/map/patch.tcl FORCE
	$(call stamp,$(ECO2_DIR)/map/patch.tcl $(ECO2_START)/finish/finish.odb eco2/eco2.tcl scripts/def_splice.py $(LP_STAGE_FILES) tools/tools.mk,THREADS=$(ECO2_THREADS))

# The spares take their nets in the base's database, the touched nets are
# routed in a scratch session with every other net held, and their wiring
# goes into the base's DEF.
$(ECO2_DIR)/eco/eco.odb: $(ECO2_DIR)/eco/inputs.sha256
	ECO2_STEP=connect $(ECO2_TOOL) $(LAYOUT) eco2/eco2.tcl > $(ECO2_DIR)/eco/connect.log 2>&1 || { tail -20 $(ECO2_DIR)/eco/connect.log; exit 1; }
	ECO2_STEP=route $(ECO2_TOOL) $(LAYOUT) eco2/eco2.tcl > $(ECO2_DIR)/eco/route.log 2>&1 || { tail -20 $(ECO2_DIR)/eco/route.log; exit 1; }
	python3 scripts/def_splice.py --def $(ECO2_DIR)/eco/connected.def --routed $(ECO2_DIR)/eco/routed.def \
	    --nets $(ECO2_DIR)/eco/nets.txt --out $(ECO2_DIR)/eco/spliced.def
	ECO2_STEP=database $(ECO2_TOOL) $(LAYOUT) eco2/eco2.tcl > $(ECO2_DIR)/eco/database.log 2>&1 || { tail -20 $(ECO2_DIR)/eco/database.log; exit 1; }

# Fill, supplies and the final DEF and netlist by the revision's finish stage
$(ECO2_DIR)/finish/inputs.sha256: $(ECO2_DIR)/eco/eco.odb FORCE
	$(call stamp,$(ECO2_DIR)/eco/eco.odb flow/finish.tcl $(LP_STAGE_FILES) tools/tools.mk,THREADS=$(ECO2_THREADS))

$(ECO2_DIR)/finish/finish.odb: $(ECO2_DIR)/finish/inputs.sha256
	$(ECO2_TOOL) $(LAYOUT) flow/finish.tcl > $(ECO2_DIR)/finish/finish.log 2>&1 || { tail -20 $(ECO2_DIR)/finish/finish.log; exit 1; }

eco2-gds: $(ECO2_DIR)/final/$(DESIGN).gds

$(ECO2_DIR)/final/$(DESIGN).gds: $(ECO2_DIR)/finish/finish.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO2_DIR)/final/$(DESIGN).def --top $(DESIGN) \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    --gds $(CELL_GDS) --abstract fakeram_256x64 --out $@ > $(ECO2_DIR)/final/gds.log 2>&1 || { tail -20 $(ECO2_DIR)/final/gds.log; exit 1; }

# ============================================================================
# Sign-off of ECO 2
# ============================================================================

# The level's own steps read the ECO layout, the base's chains and the
# patched sources; the others are the revision's steps run on build/eco2,
# whose layout files are never remade there (-o).
ECO2_CHAINS       = $(ECO2_START)/cts/chains.txt
ECO2_SIGNOFF_LOGS = $(ECO2_DIR)/handoff/signoff
ECO2_KEEP         = $(addprefix -o $(ECO2_DIR)/,finish/finish.odb final/$(DESIGN).gds final/$(DESIGN).v final/$(DESIGN).def)
ECO2_SIGNOFF      = $(ECO2_SYNTH) ECO2_START=$(ECO2_START) ECO_DIR=$(ECO_DIR) LP_DIR=$(LP_DIR) SETTINGS='$(LP_STAGE_FILES)' \
                    SIGNOFF_CONFIG=$(ECO2_CONFIG) SIGNOFF_DIR=build/signoff/$(DESIGN)_$(ECO2_NAME) SIGNOFF_LIMITS=$(LP_LIMITS) \
                    SIGNOFF_FLOW='eco2-gds test-eco2-map BUILD=$(BUILD)' FLOW_FLAGS= SUBMAKE_FLAGS='$(ECO2_KEEP)' \
                    SIGNOFF_FLOORPLAN='eco2-m1-mask test-eco2-m1-mask eco2-check-floorplan' SIGNOFF_SCAN=eco2-scan-shift \
                    SIGNOFF_RESET=eco2-reset-xcheck SIGNOFF_BENCH=eco2-bench-runs MODEL_OPTIONS='$(LP_ARRIVALS)'

.PHONY: signoff-eco2 handoff-eco2 eco2-check-floorplan eco2-m1-mask test-eco2-m1-mask eco2-scan-shift eco2-reset-xcheck
.PHONY: eco2-picture

# The layout files are kept from being remade (-o), which also keeps make
# from copying them again into the hand-off, so the copies of an earlier
# layout go first.
ECO2_STALE_VIEWS = rm -rf $(ECO2_DIR)/handoff/work $(ECO2_DIR)/handoff/$(DESIGN).* $(ECO2_DIR)/handoff/$(DESIGN)_*

# ECO 2 alone, on a spare base already built
signoff-eco2:
	$(ECO2_STALE_VIEWS)
	$(MAKE) --no-print-directory signoff-level $(ECO2_SIGNOFF)

# Hand-off views of the ECO layout, from its own sign-off run's parasitics,
# with the clk arrival held to release 1.1's as for the revision. Under
# BUILD=build/eco2 the stage rules of the Makefile add their inputs to the
# ECO's targets of the same names, so the layout files are kept (-o) here
# too, or make would lay the level out afresh.
handoff-eco2:
	$(ECO2_STALE_VIEWS)
	$(MAKE) --no-print-directory $(ECO2_KEEP) handoff test-handoff $(ECO2_SIGNOFF)

# The final layout against the spare base's start of placement, SRAMs and
# chains
eco2-check-floorplan:
	python3 scripts/check_floorplan.py --def $(ECO2_DIR)/finish/finish.def --start-def $(ECO2_START)/place/place.def \
	    --chains $(ECO2_CHAINS) $(LP_SETTINGS) --macros-from $(ECO2_BASE).def

# The frozen check counts a new pin via on M1, so the M1 mask is held by
# shape instead: every M1 shape that the ECO adds or removes must lie inside
# a cell's M1 pin.
ECO2_M1_MASK = --base $(ECO2_BASE).def --eco $(ECO2_DIR)/final/$(DESIGN).def \
               --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

eco2-m1-mask:
	python3 scripts/m1_mask.py $(ECO2_M1_MASK)

# The check must reject a via off its pin, an M1 wire and a moved cell.
test-eco2-m1-mask:
	python3 tests/cases/m1_mask/run.py $(patsubst --%,,$(ECO2_M1_MASK))

# The ECO moves no scan pin, so the base's chains hold on the final netlist.
eco2-scan-shift:
	$(need_simulator)
	python3 scripts/scan_shift/scan_shift.py --netlist $(ECO2_DIR)/finish/finish.v --chains $(ECO2_CHAINS) \
	    --out $(ECO2_DIR)/sims/scan_shift/finish -- $(call four_state,scan_shift_tb,$(ECO2_DIR)/sims/scan_shift/finish/files.f)

eco2-reset-xcheck: $(ECO2_SRC)/applied.sha256
	$(need_simulator)
	python3 scripts/reset_xcheck/reset_xcheck.py --design $(ECO2_DESIGN) \
	    --out $(ECO2_DIR)/sims/reset_xcheck/rtl -- $(call four_state,reset_xcheck_tb,$(ECO2_DIR)/sims/reset_xcheck/rtl/files.f)
	python3 scripts/reset_xcheck/reset_xcheck.py --netlist $(ECO2_DIR)/finish/finish.v \
	    --out $(ECO2_DIR)/sims/reset_xcheck/finish -- $(call four_state,reset_xcheck_tb,$(ECO2_DIR)/sims/reset_xcheck/finish/files.f)

# ============================================================================
# Picture of the routed changes
# ============================================================================

# The rerouted nets on the cells around them, with every cell that the ECO
# connects framed, drawn from the final DEF of run 39.
ECO2_PICTURE ?= runs/39-eco2-routes.png

eco2-picture: $(ECO2_PICTURE)

$(ECO2_PICTURE): $(ECO2_DIR)/final/$(DESIGN).def eco2/picture.tcl tools/tools.mk
	PICTURE_DEF=$(ECO2_DIR)/final/$(DESIGN).def PICTURE_NETS=$(ECO2_DIR)/eco/nets.txt PICTURE_PATCH=$(ECO2_DIR)/map/patch.tcl \
	    PICTURE_OUT=$(ECO2_DIR)/final/routes_full.png LEVEL_SETTINGS=flow/settings_$(LP_NAME).tcl \
	    $(PICTURE) eco2/picture.tcl > $(ECO2_DIR)/final/picture.log 2>&1 || { tail -20 $(ECO2_DIR)/final/picture.log; exit 1; }
	$(SHRINK) $(ECO2_DIR)/final/routes_full.png $@

# ============================================================================
# New paths on the sign-off parasitics
# ============================================================================

# Setup at SS and hold at FF of every path through a connected spare,
# timed with the parasitics of ECO 2's own sign-off run.
ECO2_SPEF_DIR ?= build/signoff/$(DESIGN)_$(ECO2_NAME)/parasitics

.PHONY: eco2-new-paths

eco2-new-paths:
	@test -f $(ECO2_SPEF_DIR)/SS.spef || { echo "FAIL  $(ECO2_SPEF_DIR) holds no sign-off parasitics"; exit 1; }
	ECO2_STEP=paths ECO2_SPEF_DIR=$(ECO2_SPEF_DIR) $(ECO2_TOOL) $(LAYOUT) eco2/eco2.tcl > $(ECO2_DIR)/eco/paths.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/eco/paths.log; exit 1; }
	@sed -n '1,/^Startpoint/p' $(ECO2_DIR)/eco/new_paths_signoff.rpt | grep -v '^Startpoint'
