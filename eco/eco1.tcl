# ----------------------------------------------------------------------------
# eco1.tcl  Status-bit cones into the routed 1.0 database
# ----------------------------------------------------------------------------

source flow/settings.tcl
set ::clock_tree_built 1
set eco_dir   $::env(ECO_DIR)
set start_dir $::env(ECO_START)
set_thread_count $threads
read_libraries $timing_corners
read_db $start_dir/finish.odb
read_constraints 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set db    [ord::get_db]
file mkdir $eco_dir/eco $eco_dir/finish $eco_dir/final
source $eco_dir/cones/patch.tcl

# odb keeps the brackets of a hierarchical name escaped, but not those of a
# port's bus bit.
proc layout_name {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [layout_name $name]]
    if {$inst eq "NULL"} { error "ECO: no instance $name in the layout" }
    return $inst
}

proc find_or_create_net {name} {
    set block [ord::get_db_block]
    foreach spelling [list $name [layout_name $name]] {
        set net [$block findNet $spelling]
        if {$net ne "NULL"} { return $net }
    }
    if {![string match eco_net_* $name]} { error "ECO: no net $name in the layout" }
    set net [odb::dbNet_create $block $name]
    lappend ::eco_new_nets $name
    return $net
}

proc connect_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
    set net [find_or_create_net $net_name]
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

set eco_new_nets {}
set touched [dict create]

# ============================================================================
# Logic
# ============================================================================

# Cells that only drove the old data pins go first.
foreach name $eco_removed {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
}

set eco_insts {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend eco_insts $inst
    foreach pair $pins { connect_pin $inst {*}$pair }
}

# New registers are scan flops from the start, as the 1.0 scan swap makes
# them. scan_en comes from the leaf of the nearest 1.0 flop of their clock.
set eco_registers {}
foreach flop $eco_flops {
    lassign $flop name master clock pins siblings
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [layout_name $name]]
    lappend eco_insts $inst
    lappend eco_registers [list $inst $siblings]
    foreach pair $pins { connect_pin $inst {*}$pair }
}

foreach change $eco_rewired {
    lassign $change name pin net_name
    set inst [find_inst $name]
    [$inst findITerm $pin] disconnect
    connect_pin $inst $pin $net_name
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the mean of the pins it connects to, the new
# cells' own positions taken from the round before.
proc pin_mean {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm getSigType] eq "SCAN"} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            if {[[$peer getMaster] getType] eq "CORE_SPACER"} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

for {set round 0} {$round < 12} {incr round} {
    foreach inst $eco_insts {
        set place [pin_mean $inst]
        if {![llength $place]} continue
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
}

# Each new cell takes the run of filler sites nearest to its start, in its
# own row or the rows beside it, and those fillers go. A cell placed so
# needs no legalization, and no 1.0 cell moves.
set fillers_by_row {}
foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
    set box [$other getBBox]
    dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] [$other getName] [$other getOrient]]
}
dict for {row_y fillers} $fillers_by_row { dict set fillers_by_row $row_y [lsort -integer -index 0 $fillers] }

set row_step  [expr {round($row_height * 1000)}]
set site_step [expr {round($site_width * 1000)}]
set freed {}

proc free_runs {fillers} {
    set runs {}
    set run {}
    foreach filler $fillers {
        lassign $filler x0 x1
        if {[llength $run] && [lindex $run end 1] == $x0} {
            lappend run $filler
        } else {
            if {[llength $run]} { lappend runs $run }
            set run [list $filler]
        }
    }
    if {[llength $run]} { lappend runs $run }
    return $runs
}

foreach inst $eco_insts {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set best {}
    set y_row [expr {$y - $y % $row_step}]
    for {set offset -8} {$offset <= 8} {incr offset} {
        set row_y [expr {$y_row + $offset * $row_step}]
        if {![dict exists $fillers_by_row $row_y]} continue
        foreach run [free_runs [dict get $fillers_by_row $row_y]] {
            set run_x0 [lindex $run 0 0]
            set run_x1 [lindex $run end 1]
            if {$run_x1 - $run_x0 < $width} continue
            set want [expr {min(max($x, $run_x0), $run_x1 - $width)}]
            set want [expr {$run_x0 + (($want - $run_x0) / $site_step) * $site_step}]
            set cost [expr {abs($want - $x) + abs($row_y - $y)}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $row_y $want [lindex $run 0 3]]
            }
        }
    }
    if {![llength $best]} { error "ECO: no free sites near [$inst getName]" }
    lassign $best cost row_y place_x orient
    set kept {}
    foreach filler [dict get $fillers_by_row $row_y] {
        lassign $filler x0 x1 name
        if {$x1 > $place_x && $x0 < $place_x + $width} {
            dict set freed $name 1
            odb::dbInst_destroy [$block findInst $name]
        } else {
            lappend kept $filler
        }
    }
    dict set fillers_by_row $row_y $kept
    $inst setOrient $orient
    $inst setLocation $place_x $row_y
    $inst setPlacementStatus PLACED
}
puts "ECO: [dict size $freed] fillers removed under the new cells"
check_placement -verbose

# ============================================================================
# Clock leaves and scan chains
# ============================================================================

proc distance {a b} {
    lassign [$a getLocation] xa ya
    lassign [$b getLocation] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

# The chain list of the 1.0 layout, one flop name a line under each chain
set chains {}
set chain_of {}
set handle [open $start_dir/../cts/chains.txt]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) flops (\d+) ring (\d+)} $line -> chain scan_in scan_out count ring]} {
        dict set chains $chain [dict create head $line flops {}]
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    dict with chains $chain { lappend flops $name }
    dict set chain_of $name $chain
}
close $handle

proc chain_length {chain} { llength [dict get $::chains $chain flops] }

# How far from a new flop its scan neighbors may lie, in database units
set eco_scan_reach [expr {25 * 1000}]

set lengths [lmap chain [dict keys $chains] { chain_length $chain }]
set shortest [tcl::mathfunc::min {*}$lengths]

foreach entry $eco_registers {
    lassign $entry inst siblings

    # Clock and scan position together: the new flop goes between two flops
    # of one leaf on one of the shortest chains, and hangs on that leaf, so
    # that neither scan link crosses a branch of the tree, where derates
    # that no common path cancels eat the hold margin. The pair must lie
    # within reach, else the flop takes the leaf of the nearest flop behind
    # the same gate and follows a flop of that leaf, or of its clock.
    set after ""
    foreach name $siblings {
        set peer [find_inst $name]
        if {[distance $inst $peer] > $eco_scan_reach} continue
        set peer_name [$peer getName]
        if {![dict exists $chain_of $peer_name]} continue
        set chain [dict get $chain_of $peer_name]
        if {[chain_length $chain] != $shortest} continue
        set flops [dict get $chains $chain flops]
        set next_name [lindex $flops [expr {[lsearch -exact $flops $peer_name] + 1}]]
        if {$next_name eq ""} continue
        if {[[[$block findInst $next_name] findITerm CLK] getNet] ne [[$peer findITerm CLK] getNet]} continue
        if {$after eq "" || [distance $inst $peer] < [distance $inst $after]} { set after $peer }
    }
    if {$after ne ""} {
        set nearest $after
    } else {
        set nearest ""
        foreach name $siblings {
            set sibling [find_inst $name]
            if {$nearest eq "" || [distance $inst $sibling] < [distance $inst $nearest]} { set nearest $sibling }
        }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    dict set touched [$leaf getName] 1
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    dict set touched [[[$nearest findITerm SE] getNet] getName] 1

    foreach pass {leaf clock} {
        if {$after ne ""} break
        foreach iterm [expr {$pass eq "clock" ? [lmap name $siblings { [find_inst $name] findITerm CLK }] : [$leaf getITerms]}] {
            set peer [$iterm getInst]
            if {$peer eq $inst || [[$iterm getMTerm] getName] ne "CLK"} continue
            set peer_name [$peer getName]
            if {![dict exists $chain_of $peer_name]} continue
            if {[chain_length [dict get $chain_of $peer_name]] != $shortest} continue
            if {$after eq "" || [distance $inst $peer] < [distance $inst $after]} { set after $peer }
        }
    }
    if {$after eq ""} { error "ECO: no chain of [chain_length 0] flops near [$inst getName]" }

    # The new flop takes over the link into the flop after it, with any hold
    # buffers on that link.
    set chain [dict get $chain_of [$after getName]]
    set flops [dict get $chains $chain flops]
    set position [lsearch -exact $flops [$after getName]]
    set next_name [lindex $flops [expr {$position + 1}]]
    if {$next_name eq ""} { error "ECO: [$after getName] ends chain $chain; a new flop never ends a chain" }
    set next [$block findInst $next_name]
    set link [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $link
    dict set touched [$link getName] 1
    dict set chains $chain flops [linsert $flops [expr {$position + 1}] [$inst getName]]
    dict set chain_of [$inst getName] $chain
    set lengths [lmap c [dict keys $chains] { chain_length $c }]
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts "ECO: [$inst getName] on leaf [$leaf getName], chain $chain between [$after getName] and $next_name"
}

# Chain list of the ECO layout. Every scan flop inverts, so a chain's
# inversion follows the parity of its length.
set handle [open $eco_dir/eco/chains.txt w]
dict for {chain entry} $chains {
    set head [dict get $entry head]
    set count [llength [dict get $entry flops]]
    regsub {flops \d+} $head "flops $count" head
    regsub {inverting \d+} $head "inverting [expr {$count % 2}]" head
    puts $handle $head
    foreach name [dict get $entry flops] { puts $handle "  $name" }
}
close $handle

# ============================================================================
# Routing of the touched nets
# ============================================================================

global_connect
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "ECO: [llength $eco_insts] cells added, [llength $eco_removed] removed, $rerouted nets to route"

global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
check_antennas -report_file $eco_dir/eco/antenna.rpt
check_wiring

# ============================================================================
# Fill and the final database
# ============================================================================

filler_placement -prefix ECO1_FILLER_ $filler_masters
global_connect
check_placement -verbose

set report [open $eco_dir/eco/changes.rpt w]
puts $report "cells added     [llength $eco_insts]"
puts $report "cells removed   [llength $eco_removed]"
puts $report "fillers removed [dict size $freed]"
puts $report "nets touched    $rerouted"
foreach name [lsort [dict keys $touched]] { puts $report "  $name" }
close $report

# The ECO database stands where the 1.0 flow keeps its last stage, so that
# the project's checks read both layouts alike.
set build_dir $eco_dir
save_stage finish
write_def     $eco_dir/final/$design.def
write_verilog -remove_cells $filler_masters $eco_dir/final/$design.v
drt::check_drc -output_file $eco_dir/eco/drc_final.rpt

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary $eco_dir/eco/timing.rpt
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells eco_cell_*]] -format full_clock_expanded -digits 1 > $eco_dir/eco/setup_new.rpt
report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_cells eco_cell_*]] -format full_clock_expanded -digits 1 > $eco_dir/eco/hold_new.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/eco/limits.rpt
report_cells $eco_dir/eco/cells.rpt
