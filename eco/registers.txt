# ----------------------------------------------------------------------------
# registers.txt  Registers that ECO 1 adds or changes
# ----------------------------------------------------------------------------

u_phase.u3_hold_q          new
u_config.limit_seen_q      new
u_config.hold_seen_q       new
u_config.snapshot_q[49]    changed
u_config.snapshot_q[50]    changed
