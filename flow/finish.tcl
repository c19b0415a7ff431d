# ----------------------------------------------------------------------------
# finish.tcl  Filler cells, supplies and the final database
# ----------------------------------------------------------------------------

source flow/settings.tcl
set ::clock_tree_built 1
open_stage eco $timing_corners
set block [ord::get_db_block]
file mkdir $build_dir/finish $build_dir/final

# ============================================================================
# Fill
# ============================================================================

filler_placement $filler_masters
global_connect
check_placement -verbose

# Every supply pin on its net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { error "$open_supplies supply pins are on no net" }

# ============================================================================
# Final database
# ============================================================================

save_stage finish
write_def     $build_dir/final/$design.def
# Fillers hold no logic and would triple the netlist.
write_verilog -remove_cells $filler_masters $build_dir/final/$design.v
drt::check_drc -output_file $build_dir/finish/drc.rpt

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary $build_dir/finish/timing.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build_dir/finish/setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build_dir/finish/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/finish/limits.rpt
report_cells $build_dir/finish/cells.rpt
