# ----------------------------------------------------------------------------
# congestion.tcl  Global route of a stage, gcell usage by layer
# ----------------------------------------------------------------------------

source flow/settings.tcl
source tools/congestion.tcl
set stage [expr {[info exists ::env(CONGESTION_STAGE)] ? $::env(CONGESTION_STAGE) : "cts"}]
set out_dir [expr {[info exists ::env(CONGESTION_DIR)] ? $::env(CONGESTION_DIR) : "$build_dir/congestion"}]
file mkdir $out_dir

set ::clock_tree_built [expr {$stage ni {floorplan pdn scan_swap place scan_stitch detail_place}}]
open_stage $stage $timing_corners
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

# ============================================================================
# Routes
# ============================================================================

# As the global route stage routes before its repair
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
tee -variable route_text [list global_route -congestion_report_file $out_dir/congestion.rpt -verbose]
set router [router_summary $route_text]

set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "global route left no gcell grid on $stage" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
set last_x [expr {[llength $grid_x] - 1}]
set last_y [expr {[llength $grid_y] - 1}]

set layers {}
set first [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set last  [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $first && [$layer getRoutingLevel] <= $last} {
        lappend layers [$layer getName]
    }
}

# ============================================================================
# Wire demand from the guides
# ============================================================================

# A net with a wider rule (the clock tree's) takes a track for each pitch
# that its width and spacing cover.
proc track_cost {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { return 1 }
    set object [$::tech findLayer $layer]
    set layer_rule [$rule getLayerRule $object]
    if {$layer_rule eq "NULL"} { return 1 }
    return [expr {max(1, int(ceil(double([$layer_rule getWidth] + [$layer_rule getSpacing]) / [$object getPitch])))}]
}

# A guide run over n gcells crosses n - 1 gcell edges, each counted in the
# gcell west or south of the edge, as the grid counts its usage.
# Single-gcell guides hold only vias and pin access.
array set crossings {}
array set wire_length {}
foreach layer $layers { set wire_length($layer) 0.0 }
set guides 0
set routed_nets 0

foreach net [$block getNets] {
    set net_guides [$net getGuides]
    if {[llength $net_guides]} { incr routed_nets }
    set costs [dict create]
    foreach guide $net_guides {
        incr guides
        set layer [[$guide getLayer] getName]
        if {![info exists wire_length($layer)]} continue
        if {![dict exists $costs $layer]} { dict set costs $layer [track_cost $net $layer] }
        set cost [dict get $costs $layer]
        set box [$guide getBox]
        set x0 [lsearch -bisect -integer $grid_x [$box xMin]]
        set x1 [lsearch -bisect -integer $grid_x [expr {[$box xMax] - 1}]]
        set y0 [lsearch -bisect -integer $grid_y [$box yMin]]
        set y1 [lsearch -bisect -integer $grid_y [expr {[$box yMax] - 1}]]
        if {$x1 > $x0} {
            for {set i $x0} {$i < $x1} {incr i} { incr crossings($layer,$i,$y0) $cost }
            set centres [expr {[lindex $grid_x $x1] - [lindex $grid_x $x0]}]
        } elseif {$y1 > $y0} {
            for {set j $y0} {$j < $y1} {incr j} { incr crossings($layer,$x0,$j) $cost }
            set centres [expr {[lindex $grid_y $y1] - [lindex $grid_y $y0]}]
        } else {
            continue
        }
        set wire_length($layer) [expr {$wire_length($layer) + $centres / double($dbu)}]
    }
}

# ============================================================================
# Grid file
# ============================================================================

proc gcell_box {i j} {
    set x0 [lindex $::grid_x $i]
    set y0 [lindex $::grid_y $j]
    set x1 [expr {$i < $::last_x ? [lindex $::grid_x [expr {$i + 1}]] : [$::die xMax]}]
    set y1 [expr {$j < $::last_y ? [lindex $::grid_y [expr {$j + 1}]] : [$::die yMax]}]
    return [list $x0 $y0 $x1 $y1]
}

set handle [open $out_dir/gcells.txt w]
puts $handle "stage     $stage"
puts $handle "database  $build_dir/$stage/$stage.odb"
puts $handle "dbu       $dbu"
puts $handle "die       [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $handle "core      [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $handle "lanes     $lane_count"
puts $handle "grid      [llength $grid_x] [llength $grid_y]"
puts $handle "layers    $layers"
puts $handle "nets      $routed_nets [llength [$block getNets]]"
puts $handle "guides    $guides"
foreach layer $layers { puts $handle [format "length    %s %.1f" $layer $wire_length($layer)] }
dict for {key value} $router { puts $handle "router    $key $value" }

# SRAMs with the edge that holds their signal pins
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lassign [list 0 0 0] count x y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] ok pin_x pin_y
        if {!$ok} continue
        incr count
        incr x $pin_x
        incr y $pin_y
    }
    set pin_x [expr {$x / max(1, $count)}]
    set edges [dict create west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}]]
    set pin_edge [lindex [lsort -stride 2 -index 1 -real $edges] 0]
    puts $handle "sram      [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {round($sram_halo * $dbu)}] $pin_edge"
}

foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $handle "port      [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    }
}

# One line a gcell: i j box, then capacity, usage and crossings by layer.
# Usage holds blockages and the held-back share as well as the wires.
set layer_objects [lmap layer $layers { $tech findLayer $layer }]
for {set j 0} {$j <= $last_y} {incr j} {
    for {set i 0} {$i <= $last_x} {incr i} {
        set line "gcell     $i $j [gcell_box $i $j]"
        foreach layer $layers object $layer_objects {
            set demand [expr {[info exists crossings($layer,$i,$j)] ? $crossings($layer,$i,$j) : 0}]
            append line [format " %g %g %d" [$grid getCapacity $object $i $j] [$grid getUsage $object $i $j] $demand]
        }
        puts $handle $line
    }
}

# ============================================================================
# Route before the congestion rounds
# ============================================================================

# The same route cut before the rounds that remove overflow, which leaves
# the overflow of the first routes by layer in the grid.
global_route -congestion_iterations 0 -allow_congestion
set grid [$block getGCellGrid]
foreach layer $layers object $layer_objects {
    for {set j 0} {$j <= $last_y} {incr j} {
        for {set i 0} {$i <= $last_x} {incr i} {
            set over [expr {[$grid getUsage $object $i $j] - [$grid getCapacity $object $i $j]}]
            if {$over > 0} { puts $handle [format "first     %s %d %d %g" $layer $i $j $over] }
        }
    }
}
close $handle
puts "congestion: $guides guides on $routed_nets nets, [llength $grid_x] by [llength $grid_y] gcells, written to $out_dir/gcells.txt"
