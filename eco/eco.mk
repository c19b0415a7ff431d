# ----------------------------------------------------------------------------
# eco.mk  ECO 1 on the release 1.0 database
# ----------------------------------------------------------------------------

ECO_NAME    = eco1
ECO_DIR    ?= $(BUILD)/$(ECO_NAME)
ECO_SRC     = $(ECO_DIR)/src
ECO_START  ?= $(BUILD)
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(wildcard rtl/*.sv tb/*.sv)

.PHONY: eco1-src

# ============================================================================
# Patched sources
# ============================================================================

# The patches go onto a fresh copy of rtl/ and tb/, never onto the checkout.
# A hunk that needs fuzz fails, so a patch that no
# longer fits the 1.0 sources stops the build.
eco1-src: $(ECO_SRC)/applied.sha256

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk,)

$(ECO_SRC)/applied.sha256: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --fuzz=0 --no-backup-if-mismatch --batch --quiet < $$patch || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SRC) && sha256sum rtl/*.sv tb/*.sv > applied.sha256

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco1-synth eco1-cones eco1-layout eco1-gds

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
