# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, SRAM clocks and repair at both corners
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads
read_libraries $timing_corners
read_db $build_dir/detail_place/detail_place.odb
read_constraints
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $build_dir/cts
keep_port_buffers

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their pins are taken off and hung on the register
# tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $sram_master} continue
    lappend sram_pins $iterm
    $iterm disconnect
}

# Flops on the clock net itself are ungated, so their leaf nets carry the
# clock in its true polarity.
set free_flops {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { lappend free_flops $inst }
}

# ============================================================================
# Trees
# ============================================================================

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $build_dir/cts/cts.rpt

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rising_arrival {pin} { lindex [pin_latency [get_pins $pin] slow] 1 }

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    return ""
}

# A level may move registers to other branches of the built tree.
if {[llength [info procs clock_tree_changes]]} { clock_tree_changes }

# ============================================================================
# ring_clk delayed to the clk tree
# ============================================================================

# In shift the two clocks pulse together, so the smaller ring_clk tree is
# held back by a chain of buffers at its port until its registers see the
# mean latency of the clk registers.
set core_mean [mean_clock_arrival clk slow]
set ring_port [$block findBTerm ring_clk]
set ring_box [[lindex [$ring_port getBPins] 0] getBBox]
set ring_x [expr {([$ring_box xMin] + [$ring_box xMax]) / 2.0 / $dbu}]
set ring_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
set ring_delays 0
while {[mean_clock_arrival ring_clk slow] < $core_mean - $ring_clock_tolerance && $ring_delays < 16} {
    insert_buffer -net ring_clk -buffer_cell $ring_delay_buffer -location [list $ring_x $ring_y] \
        -buffer_name ring_clk_delay -net_name ring_clk_delayed
    incr ring_delays
    estimate_parasitics -placement
}
puts [format "ring_clk: %d delay buffers, mean latency %.1f against clk %.1f (slow)" \
          $ring_delays [mean_clock_arrival ring_clk slow] $core_mean]

# ============================================================================
# SRAM clocks on the register tree
# ============================================================================

# Each SRAM gets a buffer of its own beside its clock pin, so that its
# 25 fF pin loads no leaf of the flops. The buffer hangs on the net above
# the nearest free flop whose arrival puts the SRAM a set lead ahead of
# the mean register latency: the SRAM inputs need 50 ps of hold, and its
# setup paths have hundreds of ps to spare.
proc distance {iterm inst} {
    lassign [$iterm getAvgXY] ok x y
    lassign [$inst getLocation] fx fy
    expr {abs($x - $fx) + abs($y - $fy)}
}

set sram_target [expr {$core_mean - $sram_clock_lead}]
foreach iterm $sram_pins {
    set nearest [lindex $free_flops 0]
    foreach flop $free_flops {
        if {[distance $iterm $flop] < [distance $iterm $nearest]} { set nearest $flop }
    }

    # Nets from the flop's leaf up to the port, through buffers only
    set ancestors {}
    set net [[$nearest findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lappend ancestors $net
        set driver [driver_pin $net]
        if {$driver eq "" || ![string match BUF* [get_property [get_cells [file dirname $driver]] ref_name]]} break
        set net [[[$block findInst [file dirname $driver]] findITerm A] getNet]
    }

    set name [[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "${name}.clock_buffer"]
    set sram_net [odb::dbNet_create $block "${name}.clock"]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    lassign [$iterm getAvgXY] ok x y
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED

    # The buffer's own delay is measured on the leaf, then the ancestor
    # nearest the target arrival is taken.
    [$buffer findITerm A] connect [lindex $ancestors 0]
    estimate_parasitics -placement
    set buffer_delay [expr {[rising_arrival $name/clk] - [rising_arrival [driver_pin [lindex $ancestors 0]]]}]
    set feed [lindex $ancestors 0]
    foreach net $ancestors {
        set driver [driver_pin $net]
        if {$driver eq ""} continue
        set gap [expr {abs([rising_arrival $driver] + $buffer_delay - $sram_target)}]
        if {$gap < abs([rising_arrival [driver_pin $feed]] + $buffer_delay - $sram_target)} { set feed $net }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    puts [format "SRAM clock: %s from %s, latency %.1f against target %.1f (slow)" \
              $name [$feed getName] [rising_arrival $name/clk] $sram_target]
}
global_connect
detailed_placement
source flow/scan_restitch.tcl

# ============================================================================
# Port budgets from the built tree
# ============================================================================

read_constraints 1
estimate_parasitics -placement
report_timing_summary $build_dir/cts/tree.rpt

# ============================================================================
# Repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $build_dir/cts/timing.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build_dir/cts/setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build_dir/cts/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts/limits.rpt

save_stage cts
report_cells $build_dir/cts/cells.rpt
