# ----------------------------------------------------------------------------
# eco.tcl  Repair on extracted wires and incremental routing
# ----------------------------------------------------------------------------

source flow/settings.tcl
set ::clock_tree_built 1
open_stage detail_route $timing_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $build_dir/eco

# ============================================================================
# Misses on the extracted wires
# ============================================================================

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary $build_dir/eco/before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco/limits_before.rpt

# ============================================================================
# Repair
# ============================================================================

# Repair pads ends that already meet hold, so it runs only where ends miss.
global_route -start_incremental
repair_design
if {[worst_slack -max] < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
if {[worst_slack -min] < $eco_hold_margin} { repair_timing -hold -hold_margin $eco_hold_margin }
detailed_placement
global_route -end_incremental

detailed_route -output_drc $build_dir/eco/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
check_antennas -report_file $build_dir/eco/antenna.rpt
check_wiring
check_placement -verbose

# ============================================================================
# Timing after the change
# ============================================================================

save_stage eco
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary $build_dir/eco/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco/limits.rpt
report_cells $build_dir/eco/cells.rpt
