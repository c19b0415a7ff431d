# ----------------------------------------------------------------------------
# place.tcl  Port buffers and global placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
open_stage scan_swap

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The placer's own resizing would trade the slack that synthesis built into
# the sample pipeline for area, so the netlist is left as synthesized here.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

estimate_parasitics -placement
file mkdir $build_dir/place
set report $build_dir/place/timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1             >> $report
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report

save_stage place
