# ----------------------------------------------------------------------------
# checks.mk  Stage slack, broadcast loads, Vt share, hold buffers, power
# ----------------------------------------------------------------------------

STAGE         ?= detail_place
SPEF          ?=
CHECK_THREADS ?= 4

CHECK_DIR     = $(BUILD)/scripts
STAGE_DB      = $(BUILD)/$(STAGE)/$(STAGE).odb
STAGE_NETLIST = $(BUILD)/$(STAGE)/$(STAGE).v

.PHONY: script-checks stage-slack broadcast-loads vt-share hold-buffers endpoint-classes power-breakdown
.PHONY: test-script-checks test-stage-slack test-broadcast-loads test-vt-share test-hold-buffers
.PHONY: test-power-breakdown

script-checks: stage-slack broadcast-loads vt-share

test-script-checks: test-stage-slack test-broadcast-loads test-vt-share test-hold-buffers \
                    test-power-breakdown

# ============================================================================
# Measurements on a layout stage
# ============================================================================

# SPEF=FILE times a routed stage with its extracted parasitics.
stage-slack: $(STAGE_DB)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/stage_slack.raw
	STAGE=$(STAGE) SPEF=$(SPEF) SLACK_FILE=$(CHECK_DIR)/stage_slack.raw THREADS=$(CHECK_THREADS) \
	    $(LAYOUT) scripts/stage_slack.tcl > $(CHECK_DIR)/stage_slack.log 2>&1 || { tail -20 $(CHECK_DIR)/stage_slack.log; exit 1; }
	python3 scripts/stage_slack.py $(CHECK_DIR)/stage_slack.raw $(CHECK_DIR)/stage_slack.txt

broadcast-loads: $(STAGE_DB)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/broadcast_loads.py $(STAGE_NETLIST) $(CHECK_DIR)/broadcast_loads.txt

vt-share: $(STAGE_DB)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/vt_share.py $(STAGE_NETLIST) $(CHECK_DIR)/vt_share.txt

# Every endpoint below zero on a stage with a clock tree, by class, timed
# with the sign-off run's parasitics in SPEF_DIR, else on the placement
# estimate. It reads the stage as it stands and never remakes it, so that it
# can time another level's layout.
SPEF_DIR ?=

endpoint-classes:
	@mkdir -p $(CHECK_DIR)
	@test -f $(STAGE_DB) || { echo "FAIL  $(STAGE_DB) is missing"; exit 1; }
	ENDPOINT_DB=$(STAGE_DB) ENDPOINT_SPEF_DIR=$(SPEF_DIR) ENDPOINT_FILE=$(CHECK_DIR)/endpoint_classes.tsv THREADS=$(CHECK_THREADS) \
	    $(LAYOUT) scripts/endpoint_classes.tcl > $(CHECK_DIR)/endpoint_classes.log 2>&1 || { tail -20 $(CHECK_DIR)/endpoint_classes.log; exit 1; }
	cat $(CHECK_DIR)/endpoint_classes.tsv.summary

# Hold buffers of the final netlist, by the kind of path they pad
hold-buffers: $(BUILD)/finish/finish.odb
	@mkdir -p $(CHECK_DIR)
	python3 scripts/hold_buffers.py $(BUILD)/final/$(DESIGN).v $(CHECK_DIR)/hold_buffers.txt

# Power of the final netlist by group, from the power check of a sign-off
# run whose output folder is POWER_DIR. Like endpoint-classes, it never
# remakes the layout.
POWER_DIR ?=

power-breakdown:
	@mkdir -p $(CHECK_DIR)
	@test -n "$(POWER_DIR)" || { echo "FAIL  POWER_DIR names no sign-off output folder"; exit 1; }
	python3 scripts/power_breakdown.py $(POWER_DIR) $(BUILD)/final/$(DESIGN).v $(CHECK_DIR)/power_breakdown.txt

# ============================================================================
# Bad inputs
# ============================================================================

# Each passes only when its script rejects every bad input in the folder.
test-stage-slack:
	python3 tests/cases/stage_slack/run.py

test-broadcast-loads:
	python3 tests/cases/broadcast_loads/run.py

test-vt-share:
	python3 tests/cases/vt_share/run.py

test-hold-buffers:
	python3 tests/cases/hold_buffers/run.py

test-power-breakdown:
	python3 tests/cases/power_breakdown/run.py
