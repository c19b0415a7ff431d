# ----------------------------------------------------------------------------
# Makefile  Synthesis and layout of parakou_jc to GDS
# ----------------------------------------------------------------------------

include tools/tools.mk

# Empty keeps the RTL's own PHASE_FRAC_BITS.
PHASE_FRAC_BITS ?=
THREADS         ?= 12
BUILD           ?= build
DESIGN_JSON     ?= design.json

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

export BUILD_DIR = $(BUILD)
export THREADS

.DEFAULT_GOAL := all

include scripts/checks.mk
include scripts/sims.mk
include scripts/congestion.mk

DESIGN  = parakou_jc
RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
STAGES  = floorplan pdn scan_swap place scan_stitch detail_place cts global_route detail_route eco finish

# Another level names its overrides of the settings and its own constraints.
LEVEL_SETTINGS ?=
FUNC_SDC       ?= constraints/func.sdc
SYNTH_SDC      ?= constraints/synthesis.sdc
export LEVEL_SETTINGS FUNC_SDC SYNTH_SDC
SETTINGS = flow/settings.tcl $(FUNC_SDC) $(LEVEL_SETTINGS)

.PHONY: all synth $(STAGES) gds picture check-floorplan test-check-floorplan ci-flow test-ci-flow clean FORCE
all: gds check-floorplan picture

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns when the hash of its inputs changes, not when a file is
# merely touched. $(call stamp,FILES,WORDS) writes the hash only on a change.
# The levels of make signoff run side by side, so each call writes its own
# temporary file.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(1) > $$new && echo '$(2)' >> $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# ============================================================================
# Synthesis
# ============================================================================

synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(SYNTH_SDC),PHASE_FRAC_BITS=$(PHASE_FRAC_BITS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_VTS=$(SYNTH_VTS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	$(SYNTH) $(BUILD)/synth '$(PHASE_FRAC_BITS)' $(THREADS) $(RTL) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }

# ============================================================================
# Layout stages
# ============================================================================

# stage NAME UPSTREAM_FILE
define layout_stage
$(1): $(BUILD)/$(1)/$(1).odb

$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	$$(call stamp,$(2) flow/$(1).tcl $(SETTINGS) tools/tools.mk,THREADS=$(THREADS))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha256
	$(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

# The ECO is timed with the sign-off command's own extraction of the
# routed layout, at both corners.
ECO_PARASITICS = $(BUILD)/eco_parasitics
export ECO_SPEF_DIR = $(ECO_PARASITICS)/parasitics
ECO_SPEF = $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef

$(ECO_SPEF) &: $(BUILD)/detail_route/detail_route.odb
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=$(BUILD)/detail_route/detail_route.def \
	    --out $(ECO_PARASITICS) -j $(THREADS) > $(BUILD)/detail_route/parasitics.log 2>&1 || { tail -20 $(BUILD)/detail_route/parasitics.log; exit 1; }

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(DESIGN).v))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/pdn/pdn.odb))
$(eval $(call layout_stage,place,$(BUILD)/scan_swap/scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/place/place.odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch/scan_stitch.odb))
$(eval $(call layout_stage,cts,$(BUILD)/detail_place/detail_place.odb flow/scan_restitch.tcl))
$(eval $(call layout_stage,global_route,$(BUILD)/cts/cts.odb))
$(eval $(call layout_stage,detail_route,$(BUILD)/global_route/global_route.odb))
$(eval $(call layout_stage,eco,$(BUILD)/detail_route/detail_route.odb $(ECO_SPEF)))
$(eval $(call layout_stage,finish,$(BUILD)/eco/eco.odb))

# ============================================================================
# GDS
# ============================================================================

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS    = $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,L_1x_220121a.lef SL_1x_220121a.lef R_1x_220121a.lef)
CELL_GDS     = $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds SL_220121a.gds R_220121a.gds)

# The kit has no layout of the SRAM, so it stays the abstract of its LEF.
gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/finish/finish.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final/$(DESIGN).def --top $(DESIGN) \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    --gds $(CELL_GDS) --abstract fakeram_256x64 --out $@ > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }

# ============================================================================
# Picture and checks
# ============================================================================

picture: doc/layout.png

doc/layout.png: $(BUILD)/detail_place/detail_place.odb flow/picture.tcl tools/tools.mk
	$(PICTURE) flow/picture.tcl > $(BUILD)/detail_place/picture.log 2>&1 || { tail -20 $(BUILD)/detail_place/picture.log; exit 1; }
	$(SHRINK) $(BUILD)/detail_place/layout.png $@

# The chains are restitched in the clock tree stage, so the check reads its
# layout and its chain list.
check-floorplan: $(BUILD)/cts/cts.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/cts/cts.def \
	    --start-def $(BUILD)/place/place.def --chains $(BUILD)/cts/chains.txt --settings flow/settings.tcl --edge-pins flow/edge_pins.csv

# The check must reject a layout with one edge pin moved.
test-check-floorplan: $(BUILD)/cts/cts.odb
	python3 tests/cases/check_floorplan/run.py --def $(BUILD)/cts/cts.def \
	    --start-def $(BUILD)/place/place.def --chains $(BUILD)/cts/chains.txt --settings flow/settings.tcl --edge-pins flow/edge_pins.csv

# Synthesis through the stitched global placement, then the flow's own checks.
ci-flow: $(BUILD)/scan_stitch/scan_stitch.odb
	$(LAYOUT) flow/ci_checks.tcl > $(BUILD)/scan_stitch/ci_checks.log 2>&1 || { tail -40 $(BUILD)/scan_stitch/ci_checks.log; exit 1; }
	@tail -1 $(BUILD)/scan_stitch/ci_checks.log

# The checks must reject a constraint that matches nothing.
test-ci-flow: $(BUILD)/scan_stitch/scan_stitch.odb
	python3 tests/cases/ci_checks/run.py $(LAYOUT) flow/ci_checks.tcl

clean:
	rm -rf $(BUILD)/synth $(addprefix $(BUILD)/,$(STAGES)) $(BUILD)/final

include ci.mk
include signoff.mk
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk
include eco2/eco2.mk
include eco2/function.mk
include eco3/eco3.mk
include eco3/function.mk
include compact/compact.mk
