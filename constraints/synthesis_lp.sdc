# ----------------------------------------------------------------------------
# synthesis_lp.sdc  Setup margins of the low-power revision, synthesis only
# ----------------------------------------------------------------------------

# ============================================================================
# Core clock
# ============================================================================

# Logic outside the sample path is built to a small margin over the sign-off
# uncertainty, which repair after the tree then holds.
set_clock_uncertainty -setup [expr {27 + 60}] [get_clocks clk]

# ============================================================================
# Inner sample stages
# ============================================================================

# S2 to S9 must stay within 150 ps of the input port stage, which keeps
# about 234 ps of its budget, so their capture registers carry a larger
# margin. The patterns are those of the stage slack table.
set inner_stage_registers [get_cells -hierarchical -regexp {u_lane\d\.(u_window\.s2_.*|g_interp\[\d\]\.u_farrow\.(s[3-9]_.*|y_q.*)|stage_valid_q\[[2-9]\].*)}]
set_clock_uncertainty -setup [expr {27 + 130}] [get_pins -of_objects $inner_stage_registers -filter "name == CLK"]

# ============================================================================
# Phase recursion and detector
# ============================================================================

# The recursion's commit fan-out and the detector's products are deep, and
# built to a small margin they ended 22 ps short after repair (u_phase,
# estimate_q). They keep the margin of release 1.1.
set deep_registers [get_cells -hierarchical -regexp {u_(phase|ted)\..*}]
set_clock_uncertainty -setup [expr {27 + 150}] [get_pins -of_objects $deep_registers -filter "name == CLK"]
