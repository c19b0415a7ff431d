# ----------------------------------------------------------------------------
# congestion.mk  Global route congestion report of a layout stage
# ----------------------------------------------------------------------------

CONGESTION_STAGE   ?= cts
CONGESTION_DIR      = $(BUILD)/congestion
CONGESTION_TITLE   ?= $(BUILD), $(CONGESTION_STAGE) at global route
CONGESTION_LIMITS  ?=

# A route repeats exactly only at a fixed thread count.
CONGESTION_THREADS  = 8

CONGESTION_REPORT   = python3 scripts/congestion.py $(CONGESTION_DIR)/gcells.txt --settings flow/settings.tcl $(LEVEL_SETTINGS)

.PHONY: congestion test-congestion lp-congestion test-lp-congestion lp-congestion-picture
.PHONY: compact-congestion test-compact-congestion

# ============================================================================
# Report of one stage
# ============================================================================

# The stage is routed as it stands and never remade, so that the report
# can read another level's database without building it.
congestion:
	@test -f $(BUILD)/$(CONGESTION_STAGE)/$(CONGESTION_STAGE).odb || { echo "FAIL  $(BUILD)/$(CONGESTION_STAGE)/$(CONGESTION_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(CONGESTION_DIR)
	CONGESTION_STAGE=$(CONGESTION_STAGE) CONGESTION_DIR=$(CONGESTION_DIR) THREADS=$(CONGESTION_THREADS) \
	    $(LAYOUT) flow/congestion.tcl > $(CONGESTION_DIR)/congestion.log 2>&1 || { tail -20 $(CONGESTION_DIR)/congestion.log; exit 1; }
	$(CONGESTION_REPORT) --report $(CONGESTION_DIR)/report.txt --tiles $(CONGESTION_DIR)/tiles.txt \
	    --picture $(CONGESTION_DIR)/congestion.png --title '$(CONGESTION_TITLE)' $(CONGESTION_LIMITS)

# The report must refuse a grid without routes or without a layer, and a
# route over its limits.
test-congestion:
	@test -f $(CONGESTION_DIR)/gcells.txt || { echo "FAIL  $(CONGESTION_DIR)/gcells.txt is missing (make congestion)"; exit 1; }
	python3 tests/cases/congestion/run.py $(CONGESTION_DIR)/gcells.txt --settings flow/settings.tcl $(LEVEL_SETTINGS) \
	    --limits '$(CONGESTION_LIMITS)'

# ============================================================================
# Levels
# ============================================================================

# The spare base's clock tree stage, which its global route starts from
lp-congestion:
	$(MAKE) --no-print-directory $(LP_LEVEL) congestion CONGESTION_TITLE='spare base, cts at global route'

# The spare base must pass the derivative's limits, and bad routes fail them.
test-lp-congestion:
	$(MAKE) --no-print-directory $(LP_LEVEL) test-congestion CONGESTION_LIMITS='$(COMPACT_CONGESTION_LIMITS)'

LP_CONGESTION_PICTURE = runs/41-lp-congestion.png

lp-congestion-picture:
	$(MAKE) --no-print-directory $(LP_LEVEL) congestion CONGESTION_TITLE='run 41, spare base, cts at global route'
	cp $(LP_DIR)/congestion/congestion.png $(LP_CONGESTION_PICTURE)

# Acceptance of the derivative's global route, set in run 41 from the spare
# base's route with the expected rise and the spread of four layouts: no
# overflow on any layer, the router's tightest area at most 92%, and the
# tightest tile at most 66% on M2 to M4 and 61% on M5 to M7.
COMPACT_CONGESTION_LIMITS = --max-overflow 0 --max-router-tightest 92 --max-tile lower 66 --max-tile upper 61

compact-congestion:
	$(MAKE) --no-print-directory $(COMPACT_LEVEL) congestion CONGESTION_LIMITS='$(COMPACT_CONGESTION_LIMITS)' \
	    CONGESTION_TITLE='compact derivative, $(CONGESTION_STAGE) at global route'

test-compact-congestion:
	$(MAKE) --no-print-directory $(COMPACT_LEVEL) test-congestion CONGESTION_LIMITS='$(COMPACT_CONGESTION_LIMITS)'

COMPACT_CONGESTION_PICTURE = runs/42-compact-congestion.png

.PHONY: compact-congestion-picture

compact-congestion-picture:
	$(MAKE) --no-print-directory $(COMPACT_LEVEL) congestion CONGESTION_LIMITS='$(COMPACT_CONGESTION_LIMITS)' \
	    CONGESTION_TITLE='run 42, compact derivative, cts at global route'
	cp $(COMPACT_DIR)/congestion/congestion.png $(COMPACT_CONGESTION_PICTURE)
