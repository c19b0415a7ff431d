# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routes, antenna check and extracted timing
# ----------------------------------------------------------------------------

source flow/settings.tcl
set ::clock_tree_built 1
open_stage global_route $timing_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $build_dir/detail_route

# ============================================================================
# Routes
# ============================================================================

detailed_route -output_drc $build_dir/detail_route/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
check_antennas -report_file $build_dir/detail_route/antenna.rpt
check_wiring

# ============================================================================
# Timing on extracted wires
# ============================================================================

save_stage detail_route
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary $build_dir/detail_route/timing.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build_dir/detail_route/setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build_dir/detail_route/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/detail_route/limits.rpt
report_cells $build_dir/detail_route/cells.rpt
