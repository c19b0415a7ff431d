# ----------------------------------------------------------------------------
# settings_1g26.tcl  Overrides of the 1.26 GHz grade, by stage
# ----------------------------------------------------------------------------

set func_sdc constraints/func_1g26.sdc

# ============================================================================
# Timing modes
# ============================================================================

# Where the shift mode is loaded beside func, func holds scan_en low as
# sign-off does. Free, its tree from a 400 ps input budget misses 793 ps by
# about 40 ps and draws repair to paths that only shift mode uses.
set func_scan_en_held 1

# ============================================================================
# Scan
# ============================================================================

# Every ring_clk flop heads chain 7, whose scan input the constraints time
# against ring_clk.
set ring_scan_chain   7

# ============================================================================
# Clock tree
# ============================================================================

# Repair holds every path at this slack and gives the rest away for area.
# A margin of 70 ps left the inner stages no better after routing (run 20).
set setup_margin      40

# ============================================================================
# ECO
# ============================================================================

# Inner sample stages are lifted to this slack, so that none lies more than
# 150 ps below the window select, which keeps about 177 ps. The ends that
# the swaps leave below it start at loaded SDFHx1 and SDFHx2 flops, which
# are sized up to this cell. Repair on sign-off parasitics gained nothing
# there (run 21).
set eco_stage_target  45
set eco_launch_master SDFHx4_ASAP7_75t_L
