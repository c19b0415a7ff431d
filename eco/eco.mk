# ----------------------------------------------------------------------------
# eco.mk  ECO 1 on the release 1.0 database
# ----------------------------------------------------------------------------

ECO_NAME    = eco1
ECO_DIR    ?= $(BUILD)/$(ECO_NAME)
ECO_SRC     = $(ECO_DIR)/src
ECO_START  ?= $(BUILD)
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(wildcard rtl/*.sv tb/*.sv sim/*.v tests/cases/*.hex eco/cases/*.hex)
ECO_DESIGN  = eco/$(DESIGN)_eco1.json
ECO_CONFIG  = signoff/$(DESIGN)_eco1.toml

.PHONY: eco1-src test-eco1-src

# ============================================================================
# Patched sources
# ============================================================================

# The patches go onto a fresh copy of rtl/ and tb/, never onto the checkout.
# A hunk that needs fuzz fails, so a patch that no
# longer fits the 1.0 sources stops the build.
eco1-src: $(ECO_SRC)/applied.sha256

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO_DESIGN) eco/eco.mk,)

# The copy also holds the models, the run files and its own design.json, so
# that the project's bench runs take it as a checkout.
$(ECO_SRC)/applied.sha256: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/sim $(ECO_SRC)/tests $(ECO_SRC)/eco
	cp -r rtl tb sim $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/eco
	cp -r tests/cases $(ECO_SRC)/tests/
	if [ -d eco/cases ]; then cp -r eco/cases $(ECO_SRC)/eco/; fi
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --fuzz=0 --no-backup-if-mismatch --batch --quiet < $$patch || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	sed 's#"$(ECO_SRC)/#"#' $(ECO_DESIGN) > $(ECO_SRC)/design.json
	cd $(ECO_SRC) && sha256sum rtl/*.sv tb/*.sv > applied.sha256

# The copy must fail on a patch whose first context line no longer matches.
test-eco1-src:
	@rm -rf $(ECO_DIR)/bad_patch
	@mkdir -p $(ECO_DIR)/bad_patch
	sed '0,/^ /s/^ \(.*\)$$/ \1 changed/' eco/rtl.patch > $(ECO_DIR)/bad_patch/rtl.patch
	@! cmp -s eco/rtl.patch $(ECO_DIR)/bad_patch/rtl.patch
	$(MAKE) --no-print-directory eco1-src ECO_DIR=$(ECO_DIR)/bad_patch ECO_PATCHES=$(ECO_DIR)/bad_patch/rtl.patch \
	    > $(ECO_DIR)/bad_patch/make.log 2>&1; \
	status=$$?; cat $(ECO_DIR)/bad_patch/make.log | grep 'FAIL'; \
	test $$status -ne 0 && grep -q 'FAIL  $(ECO_DIR)/bad_patch/rtl.patch does not apply' $(ECO_DIR)/bad_patch/make.log \
	    && echo "test-eco1-src: PASS (the stale patch is refused)"

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco1-synth eco1-cones test-eco1-cones eco1-layout eco1-gds

eco1-synth: $(ECO_DIR)/synth/$(DESIGN).v

$(ECO_DIR)/synth/inputs.sha256: $(ECO_SRC)/applied.sha256 FORCE
	$(call stamp,$(ECO_RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc constraints/synthesis.sdc,PHASE_FRAC_BITS=$(PHASE_FRAC_BITS) THREADS=$(THREADS))

$(ECO_DIR)/synth/$(DESIGN).v: $(ECO_DIR)/synth/inputs.sha256
	rm -rf $(ECO_DIR)/synth/stages
	$(SYNTH) $(ECO_DIR)/synth '$(PHASE_FRAC_BITS)' $(THREADS) $(ECO_RTL) > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }

# ============================================================================
# Cones against the 1.0 layout
# ============================================================================

ECO_LIBERTY = $(foreach group,AO OA SIMPLE INVBUF,$(foreach vt,LVT SLVT RVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))

eco1-cones: $(ECO_DIR)/cones/patch.tcl

$(ECO_DIR)/cones/patch.tcl: $(ECO_DIR)/synth/$(DESIGN).v $(ECO_START)/finish/finish.odb eco/registers.txt scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --new $(ECO_DIR)/synth/$(DESIGN).v --start $(ECO_START)/final/$(DESIGN).v \
	    --registers eco/registers.txt --liberty $(ECO_LIBERTY) --tcl $@ --report $(ECO_DIR)/cones/cones.rpt

# The cone script must refuse a register list that does not match the two
# netlists.
test-eco1-cones: $(ECO_DIR)/synth/$(DESIGN).v $(ECO_START)/finish/finish.odb
	python3 tests/cases/eco_cones/run.py --new $(ECO_DIR)/synth/$(DESIGN).v --start $(ECO_START)/final/$(DESIGN).v \
	    --liberty $(ECO_LIBERTY)

# ============================================================================
# Layout ECO on the routed 1.0 database
# ============================================================================

eco1-layout: $(ECO_DIR)/finish/finish.odb

$(ECO_DIR)/eco/inputs.sha256: $(ECO_DIR)/cones/patch.tcl $(ECO_START)/finish/finish.odb FORCE
	$(call stamp,$(ECO_DIR)/cones/patch.tcl $(ECO_START)/finish/finish.odb eco/eco1.tcl $(SETTINGS) tools/tools.mk,THREADS=$(THREADS))

$(ECO_DIR)/finish/finish.odb: $(ECO_DIR)/eco/inputs.sha256
	ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START)/finish $(LAYOUT) eco/eco1.tcl > $(ECO_DIR)/eco/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco/eco.log; exit 1; }

eco1-gds: $(ECO_DIR)/final/$(DESIGN).gds

$(ECO_DIR)/final/$(DESIGN).gds: $(ECO_DIR)/finish/finish.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_DIR)/final/$(DESIGN).def --top $(DESIGN) \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    --gds $(CELL_GDS) --abstract fakeram_256x64 --out $@ > $(ECO_DIR)/final/gds.log 2>&1 || { tail -20 $(ECO_DIR)/final/gds.log; exit 1; }

# ============================================================================
# Sign-off of ECO 1
# ============================================================================

# The level's own steps read the ECO layout and the patched sources. The
# others are the 1.0 steps run on build/eco1, whose layout files are never
# remade there (-o).
ECO_SIGNOFF_LOGS = $(ECO_DIR)/handoff/signoff
ECO_KEEP  = $(addprefix -o $(ECO_DIR)/,finish/finish.odb final/$(DESIGN).gds final/$(DESIGN).v final/$(DESIGN).def)
ECO_LEVEL = BUILD=$(ECO_DIR) ECO_DIR=$(ECO_DIR) ECO_START=$(BUILD) \
            SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_DIR=build/signoff/$(DESIGN)_eco1 \
            SIGNOFF_FLOW='eco1-gds test-eco1-cones BUILD=$(BUILD)' FLOW_FLAGS= SUBMAKE_FLAGS='$(ECO_KEEP)' \
            SIGNOFF_FLOORPLAN=eco1-check-floorplan SIGNOFF_SCAN=eco1-scan-shift \
            SIGNOFF_RESET=eco1-reset-xcheck SIGNOFF_BENCH=eco1-bench-runs

.PHONY: signoff-eco1 handoff-eco1 eco1-check-floorplan eco1-scan-shift eco1-reset-xcheck eco1-bench-runs

# ECO 1 alone, on a 1.0 database already built
signoff-eco1:
	$(MAKE) --no-print-directory signoff-level $(ECO_LEVEL)

# Hand-off views of the ECO layout, from its own sign-off run's parasitics.
# Under BUILD=build/eco1 the Makefile's stage rules add their inputs to the
# ECO's targets of the same names, so the layout files are kept (-o).
handoff-eco1:
	$(MAKE) --no-print-directory $(ECO_KEEP) handoff $(ECO_LEVEL)

# The final layout against the 1.0 start of placement, with the ECO's chains
eco1-check-floorplan:
	python3 scripts/check_floorplan.py --def $(ECO_DIR)/finish/finish.def --start-def $(ECO_START)/place/place.def \
	    --chains $(ECO_DIR)/eco/chains.txt --settings flow/settings.tcl --edge-pins flow/edge_pins.csv

eco1-scan-shift:
	$(need_simulator)
	python3 scripts/scan_shift/scan_shift.py --netlist $(ECO_DIR)/finish/finish.v --chains $(ECO_DIR)/eco/chains.txt \
	    --out $(ECO_DIR)/sims/scan_shift/finish -- $(call four_state,scan_shift_tb,$(ECO_DIR)/sims/scan_shift/finish/files.f)

eco1-reset-xcheck: $(ECO_SRC)/applied.sha256
	$(need_simulator)
	python3 scripts/reset_xcheck/reset_xcheck.py --design $(ECO_DESIGN) \
	    --out $(ECO_DIR)/sims/reset_xcheck/rtl -- $(call four_state,reset_xcheck_tb,$(ECO_DIR)/sims/reset_xcheck/rtl/files.f)
	python3 scripts/reset_xcheck/reset_xcheck.py --netlist $(ECO_DIR)/finish/finish.v \
	    --out $(ECO_DIR)/sims/reset_xcheck/finish -- $(call four_state,reset_xcheck_tb,$(ECO_DIR)/sims/reset_xcheck/finish/files.f)

eco1-bench-runs: $(ECO_SRC)/applied.sha256
	$(need_simulator)
	python3 scripts/bench_runs.py --source $(ECO_SRC) --out $(ECO_DIR)/sims/bench --design-runs --run handshakes \
	    $(addprefix --phase ,$(BENCH_PHASES)) \
	    -- $(call four_state,parakou_jc_tb,$(abspath $(ECO_DIR)/sims/bench/files.f))
