# ----------------------------------------------------------------------------
# signoff.mk  Hand-off views and the full sign-off run
# ----------------------------------------------------------------------------

HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
SIGNOFF_CONFIG  = signoff/$(DESIGN).toml
SIGNOFF_LIMITS ?= signoff/$(DESIGN).limits.toml
SIGNOFF_DIR     = $(BUILD)/signoff/$(DESIGN)
SIGNOFF_NAME    = $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_SPEF    = $(SIGNOFF_DIR)/parasitics
HANDOFF_CORNERS = ss ff

# $(call handoff_session,STEP,LOG,VARIABLES) runs one step of flow/handoff.tcl.
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	$(3) HANDOFF_STEP=$(1) HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(HANDOFF_THREADS) \
	    $(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }
endef

.PHONY: handoff handoff-check handoff-budgets signoff signoff-level test-handoff test-handoff-check test-handoff-budgets

# ============================================================================
# Hand-off views
# ============================================================================

EDGE_PINS     ?= flow/edge_pins.csv
HANDOFF_COPIES = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v _func.sdc _shift.sdc _edge_pins.csv)
HANDOFF_SPEFS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_LIBS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_CLOCKS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner)_clocks.csv)

handoff: handoff-check handoff-budgets

$(HANDOFF_DIR)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
$(HANDOFF_DIR)/$(DESIGN).v: $(BUILD)/final/$(DESIGN).v
$(HANDOFF_DIR)/$(DESIGN)_func.sdc: $(FUNC_SDC)
$(HANDOFF_DIR)/$(DESIGN)_shift.sdc: constraints/shift.sdc
$(HANDOFF_DIR)/$(DESIGN)_edge_pins.csv: $(EDGE_PINS)
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# The layout's own extraction serves its timing reports only, so each corner
# takes the sign-off run's SPEF of that corner. The run must have read the
# final DEF, by its checksum in the run's report.
same_layout = grep -q "\"$(BUILD)/final/$(DESIGN).def\": \"$$(sha256sum < $(BUILD)/final/$(DESIGN).def | cut -c1-64)\"" $(SIGNOFF_DIR)/report.json || \
    { echo "FAIL  $(SIGNOFF_DIR) was run on another layout than $(BUILD)/final/$(DESIGN).def"; exit 1; }

define spef_copy
$(HANDOFF_DIR)/$(DESIGN)_$(1).spef: $(SIGNOFF_SPEF)/$(2).spef $(BUILD)/final/$(DESIGN).def
	@mkdir -p $$(@D)
	@$$(same_layout)
	cp $$< $$@
endef
$(eval $(call spef_copy,ss,SS))
$(eval $(call spef_copy,ff,FF))

$(HANDOFF_DIR)/$(DESIGN).lef: $(BUILD)/finish/finish.odb flow/handoff.tcl
	$(call handoff_session,abstract,abstract)

# write_timing_model counts an input's driving cell into every arc, so the
# views are written from the functional constraints without those lines.
$(HANDOFF_WORK)/views_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@
	@! grep -n 'set_driving_cell' $@ || { echo "FAIL  $@ still sets a driving cell"; exit 1; }

$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%_clocks.csv: $(BUILD)/finish/finish.odb $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_WORK)/views_func.sdc flow/handoff.tcl
	$(call handoff_session,model,model_$*,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/views_func.sdc)

# The kit's FF view of the RVT XOR2 and XNOR2 cells holds one arc from A to
# Y more than its SS view, one without a condition. With both corners
# loaded the timer passes that arc by and keeps the conditional arcs, which
# both views hold, so this warning alone is allowed.
KIT_ARC_WARNING = \[WARNING STA-1122\] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XN\?OR2\(x2\|xp5\)_ASAP7_75t_R A to Y: the linked cell has no such group
view_warnings   = grep -H '^\[\(WARNING\|ERROR\)' $(1) | grep -v '$(KIT_ARC_WARNING)'

# Every view read back in a fresh session, and the copies against their sources
handoff-check: $(HANDOFF_COPIES) $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN).lef
	$(call handoff_session,check_views,check_views)
	$(call handoff_session,check_netlist,check_func,HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_func.sdc)
	$(call handoff_session,check_netlist,check_shift,HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_shift.sdc)
	@! $(call view_warnings,$(addprefix $(HANDOFF_WORK)/,check_views.log check_func.log check_shift.log)) \
	    || { echo "FAIL  warnings reading the views back"; exit 1; }
	@cmp $(BUILD)/final/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).gds
	@cmp $(SIGNOFF_SPEF)/SS.spef $(HANDOFF_DIR)/$(DESIGN)_ss.spef
	@cmp $(SIGNOFF_SPEF)/FF.spef $(HANDOFF_DIR)/$(DESIGN)_ff.spef
	@for log in check_views check_func check_shift; do tail -2 $(HANDOFF_WORK)/$$log.log; done

# Both timing views against the port table, the budgets and the insertion cap
DRIVER_LIB    = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
MODEL_VIEWS   = $(foreach corner,$(HANDOFF_CORNERS),--model $(corner) $(HANDOFF_DIR)/$(DESIGN)_$(corner).lib \
                    $(HANDOFF_DIR)/$(DESIGN)_$(corner)_clocks.csv $(call DRIVER_LIB,$(HANDOFF_PROCESS_$(corner))))
# A level's own options, such as reference clock arrivals
MODEL_OPTIONS ?=
MODEL_BUDGETS = python3 scripts/model_budgets.py --spec doc/interface.rst --limits $(SIGNOFF_LIMITS) \
                    --sdc $(FUNC_SDC) --slow ss $(MODEL_OPTIONS)
HANDOFF_PROCESS_ss = SS
HANDOFF_PROCESS_ff = FF

handoff-budgets: $(HANDOFF_LIBS) $(HANDOFF_CLOCKS)
	$(MODEL_BUDGETS) --out $(HANDOFF_WORK)/model_budgets.txt --margins $(HANDOFF_WORK)/model_margins.tsv $(MODEL_VIEWS)

# ============================================================================
# Bad inputs
# ============================================================================

# They need the routed layout's views, so they run with the hand-off, not in CI.
test-handoff: test-handoff-check test-handoff-budgets

# The check must reject a Liberty view with one pin renamed.
test-handoff-check: $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_edge_pins.csv
	@rm -rf $(HANDOFF_WORK)/renamed_pin
	@mkdir -p $(HANDOFF_WORK)/renamed_pin
	cp $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_edge_pins.csv $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(HANDOFF_WORK)/renamed_pin/
	sed 's/pin("ring_out")/pin("ring_output")/' $(HANDOFF_DIR)/$(DESIGN)_ff.lib > $(HANDOFF_WORK)/renamed_pin/$(DESIGN)_ff.lib
	HANDOFF_STEP=check_views HANDOFF_DIR=$(HANDOFF_WORK)/renamed_pin THREADS=$(HANDOFF_THREADS) \
	    $(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/renamed_pin/check_views.log 2>&1; \
	status=$$?; grep 'HANDOFF FAIL' $(HANDOFF_WORK)/renamed_pin/check_views.log; \
	test $$status -ne 0 && grep -q 'LEF pins missing from $(DESIGN)_ff: ring_out' $(HANDOFF_WORK)/renamed_pin/check_views.log
	printf '%s\n' '[WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x2_ASAP7_75t_R A to Y: the linked cell has no such group, so it is passed by.' \
	    '[WARNING STA-1122] asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120/XOR2x2_ASAP7_75t_L A to Y: the linked cell has no such group, so it is passed by.' \
	    > $(HANDOFF_WORK)/renamed_pin/warnings.log
	test "$$($(call view_warnings,$(HANDOFF_WORK)/renamed_pin/warnings.log) | grep -c LVT_FF)" = 1
	@echo "test-handoff-check: PASS (the renamed pin is found, and a warning beside the kit's RVT arc is kept)"

# The budget check must reject the slow view with an arc removed, an arc
# beyond its budget, an arc on the wrong clock, a deep clock tree, cut short,
# or a clk mean arrival more than the tolerance from its reference.
test-handoff-budgets: $(HANDOFF_LIBS) $(HANDOFF_CLOCKS)
	python3 tests/cases/model_budgets/run.py $(HANDOFF_WORK)/bad_models -- $(MODEL_BUDGETS) $(MODEL_VIEWS)

# ============================================================================
# Sign-off
# ============================================================================

SIGNOFF_LOGS    = $(HANDOFF_DIR)/signoff
SIGNOFF_SUMMARY = $(SIGNOFF_LOGS)/summary.txt
SIGNOFF_SS_SPEF = $(SIGNOFF_SPEF)/SS.spef
# Each job of a sign-off run can hold 2 GB, so the lanes of make signoff
# give each run fewer jobs than the layout's threads.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_RUN    ?= signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)

# $(call signoff_step,NAME,NEEDED_STEP,COMMAND) runs one step into its log and
# adds its verdict and time to the summary. A step whose needed step failed
# is not run and fails.
define signoff_step
	@start=$$(date +%s); \
	if [ -n "$(2)" ] && ! grep -q '^$(2) .* pass$$' $(SIGNOFF_SUMMARY); then \
	    verdict="FAIL (not run, $(2) failed)"; \
	elif ( $(3) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
	    verdict=pass; \
	else \
	    verdict="FAIL (see $(SIGNOFF_LOGS)/$(1).log)"; \
	fi; \
	printf '%-16s %6d s  %s\n' $(1) $$(( $$(date +%s) - start )) "$$verdict" | tee -a $(SIGNOFF_SUMMARY)
endef

# SUBMAKE_FLAGS='-o FILE ..' keeps the steps from remaking those files, which
# make passes to no sub-make by itself. FLOW_FLAGS go to the flow step alone.
SUBMAKE_FLAGS ?=
FLOW_FLAGS    ?= $(SUBMAKE_FLAGS)
SUBMAKE        = $(MAKE) --no-print-directory $(SUBMAKE_FLAGS)

# Steps that differ between the levels; ECO 1 sets its own (eco/eco.mk).
SIGNOFF_FLOW      ?= gds
SIGNOFF_FLOORPLAN ?= check-floorplan
SIGNOFF_SCAN      ?= scan-shift SIM_STAGES=finish
SIGNOFF_RESET     ?= reset-xcheck SIM_STAGES=finish
SIGNOFF_BENCH     ?= bench-runs

# Six levels in two lanes side by side: release 1.0, ECO 1 on its
# database and the 1.26 GHz grade, and beside them the low-power revision
# on its spare base, ECO 2 on that base and the compact derivative, whose
# pin order is held against the spare base. Three whole sign-off runs at
# once ran out of memory at 47 GB, so two run at a time with six jobs
# each. Each level has its sign-off run and the project's own checks, and
# a lane goes on past a failed level. The patched sources are made first,
# since both lanes read the 1.1 copy. The revision's frozen check and
# floorplan check read ECO 1's final layout, which the other lane would
# build only after the 1.0 sign-off, so release 1.0 and ECO 1 are laid out
# before the lanes start.
SIGNOFF_LANES      = $(BUILD)/signoff/lanes
SIGNOFF_LANE_JOBS ?= 6
LANE               = $(MAKE) --no-print-directory SIGNOFF_THREADS=$(SIGNOFF_LANE_JOBS) signoff-level

signoff:
	@mkdir -p $(SIGNOFF_LANES)
	$(MAKE) --no-print-directory eco1-src eco2-src eco3-src 1g26-src
	$(MAKE) --no-print-directory eco1-gds
	@status=0; \
	( s=0; $(LANE) || s=1; $(LANE) $(ECO_LEVEL) || s=1; $(LANE) $(GRADE_SIGNOFF) || s=1; exit $$s ) \
	    > $(SIGNOFF_LANES)/releases.log 2>&1 & releases=$$!; \
	( s=0; $(LANE) $(LP_SIGNOFF) || s=1; $(LANE) $(ECO2_SIGNOFF) || s=1; $(LANE) $(COMPACT_SIGNOFF) || s=1; exit $$s ) \
	    > $(SIGNOFF_LANES)/revision.log 2>&1 & revision=$$!; \
	wait $$releases || status=1; wait $$revision || status=1; \
	echo; for level in $(SIGNOFF_LOGS) $(ECO_SIGNOFF_LOGS) $(GRADE_SIGNOFF_LOGS) $(LP_SIGNOFF_LOGS) $(ECO2_SIGNOFF_LOGS) $(COMPACT_SIGNOFF_LOGS); do echo "$$level"; cat $$level/summary.txt; done; \
	test $$status -eq 0

# One level: its flow to GDS, the sign-off run, the project's own checks on
# the final layout, then the hand-off views and their bad-input tests.
signoff-level:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_SUMMARY)
	@date +%s > $(SIGNOFF_LOGS)/start.txt
	$(call signoff_step,flow,,$(MAKE) --no-print-directory $(FLOW_FLAGS) $(SIGNOFF_FLOW))
	$(call signoff_step,signoff-run,flow,$(SIGNOFF_RUN) && grep -q '"verdict": "PASS"' $(SIGNOFF_DIR)/report.json)
	$(call signoff_step,stage-slack,flow,$(same_layout); $(SUBMAKE) stage-slack STAGE=finish SPEF=$(SIGNOFF_SS_SPEF) && cat $(CHECK_DIR)/stage_slack.txt)
	$(call signoff_step,broadcast-loads,flow,$(SUBMAKE) broadcast-loads STAGE=finish && cat $(CHECK_DIR)/broadcast_loads.txt)
	$(call signoff_step,vt-share,flow,$(SUBMAKE) vt-share STAGE=finish && cat $(CHECK_DIR)/vt_share.txt)
	$(call signoff_step,check-floorplan,flow,$(SUBMAKE) $(SIGNOFF_FLOORPLAN))
	$(call signoff_step,scan-shift,flow,$(SUBMAKE) $(SIGNOFF_SCAN))
	$(call signoff_step,reset-xcheck,flow,$(SUBMAKE) $(SIGNOFF_RESET))
	$(call signoff_step,bench-runs,,$(SUBMAKE) $(SIGNOFF_BENCH))
	$(call signoff_step,clock-tree,flow,$(same_layout); $(SUBMAKE) clock-tree CLOCK_STAGE=finish SPEF=$(SIGNOFF_SS_SPEF))
	$(call signoff_step,handoff,flow,$(SUBMAKE) handoff)
	$(call signoff_step,test-handoff,handoff,$(SUBMAKE) test-handoff)
	@echo; echo "$(SIGNOFF_NAME)"; cat $(SIGNOFF_SUMMARY); \
	printf '%-16s %6d s\n' total $$(( $$(date +%s) - $$(cat $(SIGNOFF_LOGS)/start.txt) )); \
	passed=$$(grep -c ' pass$$' $(SIGNOFF_SUMMARY)); \
	failed=$$(grep -c ' FAIL' $(SIGNOFF_SUMMARY)); \
	echo "signoff $(SIGNOFF_NAME): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
