# ----------------------------------------------------------------------------
# global_route.tcl  Global routes and repair on their parasitics
# ----------------------------------------------------------------------------

source flow/settings.tcl
set ::clock_tree_built 1
open_stage cts $timing_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
file mkdir $build_dir/global_route

# ============================================================================
# Routes
# ============================================================================

# Without -allow_congestion the route stops the stage on any overflow.
global_route -congestion_report_file $build_dir/global_route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $build_dir/global_route/routed.rpt

# ============================================================================
# Repair on the routes
# ============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route/congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary $build_dir/global_route/timing.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build_dir/global_route/setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build_dir/global_route/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/global_route/limits.rpt

save_stage global_route
report_cells $build_dir/global_route/cells.rpt
