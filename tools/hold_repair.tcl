# ----------------------------------------------------------------------------
# hold_repair.tcl  Layout tool options for hold repair after routing
# ----------------------------------------------------------------------------

# laypnr's hold repair also pads ends that already meet the hold margin,
# keeping some slack in hand there. On the routed spare base that drew 818
# to 933 hold buffers for a handful of missed ends, where -hold_missed_only
# drew one.
proc missed_hold_only_options {} { return {-hold_missed_only} }
