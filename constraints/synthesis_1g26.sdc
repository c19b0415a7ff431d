# ----------------------------------------------------------------------------
# synthesis_1g26.sdc  Setup margin of the 1.26 GHz grade, synthesis only
# ----------------------------------------------------------------------------

# As for 1.0 and 1.1, synthesis keeps a margin on every clk stage so that
# the inner sample stages are not trimmed far below the port stages. At
# 793 ps the port stages keep about 96 ps less than at 889 ps, so the
# margin is smaller too.
set_clock_uncertainty -setup [expr {27 + 70}] [get_clocks clk]
