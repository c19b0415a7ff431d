# ----------------------------------------------------------------------------
# deep_tree.tcl  Placed database of the deep clock tree case
# ----------------------------------------------------------------------------

source flow/settings.tcl
set case_dir tests/cases/clock_tree
set db_file  $::env(CLOCK_TREE_DB)

read_libraries
read_verilog $case_dir/deep_tree.v
link_design deep_tree
initialize_floorplan -die_area {0 0 40 20} -core_area {2 2 38 18} -site $site_name

# Cells in one row, 1 um apart
set x 2000
foreach inst [[ord::get_db_block] getInsts] {
    $inst setLocation $x 2160
    $inst setPlacementStatus PLACED
    incr x 1000
}

file mkdir [file dirname $db_file]
write_db $db_file
