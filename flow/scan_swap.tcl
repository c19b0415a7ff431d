# ----------------------------------------------------------------------------
# scan_swap.tcl  Flops to scan flops, synchronizers left out
# ----------------------------------------------------------------------------

source flow/settings.tcl
open_stage pdn
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# The kit's scan replacement crashes on this library, so each flop is
# replaced here. SDFH stores the inverse of D on QN just as DFFHQN does, so
# the function is kept; SI stays open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    if {[regexp $sync_pattern [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    set flop_name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] "${flop_name}.scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $flop_name
    incr swapped
}

file mkdir $build_dir/scan_swap
set report [open $build_dir/scan_swap/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "kept    [llength $kept]"
foreach name [lsort $kept] { puts $report "  $name" }
close $report
puts "Scan swap: $swapped flops replaced, [llength $kept] synchronizer flops kept"

global_connect
save_stage scan_swap
