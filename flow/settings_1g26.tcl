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

# The port stages keep 150 to 180 ps at 793 ps. Repair holds every other
# path at this slack, which routing and extraction cut by about 30 ps, and
# gives the rest away for area.
set setup_margin      70

# ============================================================================
# ECO
# ============================================================================

# Inner sample stages are lifted to this slack, so that none lies more than
# 150 ps below the port stages.
set eco_stage_target  45
