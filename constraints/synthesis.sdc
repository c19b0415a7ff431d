# ----------------------------------------------------------------------------
# synthesis.sdc  Setup margin on the core clock, for synthesis only
# ----------------------------------------------------------------------------

# Synthesis builds every stage clocked by clk with 150 ps more than the
# sign-off uncertainty in hand. Left to the plain constraints it trims the
# inner stages of the sample pipeline to a few picoseconds, while the port
# stages keep 200 ps or more of their budgets, and the per-stage slack
# spread then reaches 260 ps against the 150 ps allowed. The layout keeps
# this slack (see the setup margin in flow/settings.tcl).
set_clock_uncertainty -setup [expr {27 + 150}] [get_clocks clk]
