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
