# ----------------------------------------------------------------------------
# detail_place.tcl  Repair, legal placement and drop estimate
# ----------------------------------------------------------------------------

source flow/settings.tcl
open_stage scan_stitch
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $build_dir/detail_place

# ============================================================================
# Repair and legalization
# ============================================================================

# repair_design also builds the scan_en tree, which reaches every scan flop.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# From effort 2 on, a last pass lets the timer judge moves on late paths.
estimate_parasitics -placement
improve_placement -effort $improve_effort
check_placement -verbose

# ============================================================================
# Timing
# ============================================================================

estimate_parasitics -placement
set report $build_dir/detail_place/timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1             >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
check_setup -verbose > $build_dir/detail_place/check_setup.rpt

# scan_en tree: buffers and the largest fanout below the port
set level [list [[$block findBTerm scan_en] getNet]]
set tree_cells 0
set largest 0
while {[llength $level]} {
    set next {}
    foreach net $level {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr tree_cells
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set largest [expr {max($largest, $loads)}]
    }
    set level $next
}
set handle [open $build_dir/detail_place/scan_enable.rpt w]
puts $handle "scan_en tree: $tree_cells buffers and inverters, largest fanout $largest"
close $handle

# ============================================================================
# Static drop at the assumed workload
# ============================================================================

# M8 and M9 carry no resistance in the kit's layer data.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Until the workload is measured, the cells share the assumed power by area.
set cells {}
set cell_area 0.0
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
        incr srams
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    lappend cells [$inst getName] $area
    set cell_area [expr {$cell_area + $area}]
}
set logic_power [expr {$workload_power - $srams * $sram_power}]
foreach {name area} $cells {
    set_pdnsim_inst_power -inst $name -power [expr {$logic_power * $area / $cell_area}]
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -fed_at_ports -voltage_file $build_dir/detail_place/$net.voltage.csv
}

save_stage detail_place
report_cells $build_dir/detail_place/cells.rpt
