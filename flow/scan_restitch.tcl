# ----------------------------------------------------------------------------
# scan_restitch.tcl  Scan chains reordered by clock leaf after the tree
# ----------------------------------------------------------------------------

# Chain neighbors on different branches of the clock tree see the derates
# of their own branches, which no common path cancels, and hold repair pads
# the link. The chains are therefore stitched again once the tree stands,
# so that the flops of a leaf, and the leaves of one net, follow each other.

# ============================================================================
# Clock leaves of the scan flops
# ============================================================================

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc clock_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set net [clock_input $driver]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Each flop is {inst x y leaf parent clock name}. The parent is the net
# that feeds the leaf's driver, where sibling leaves part.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set name [$inst getName]
    if {[regexp $sync_pattern $name]} { error "synchronizer stage $name has a scan input" }
    set leaf [[$inst findITerm CLK] getNet]
    set clock [clock_root $leaf]
    if {$clock ni {clk ring_clk}} { error "scan flop $name has no clock from a port" }
    set driver [net_driver $leaf]
    set parent [expr {$driver eq "" ? $leaf : [clock_input $driver]}]
    if {$parent eq "NULL"} { set parent $leaf }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [$leaf getName] [$parent getName] $clock $name]
}
set total [llength $flops]

# ============================================================================
# Leaves to chains
# ============================================================================

proc mean {values} { expr {double([tcl::mathop::+ {*}$values]) / [llength $values]} }

proc mean_x {group} { mean [lmap flop $group { lindex $flop 1 }] }

# Parents go west to east by the mean x of their flops, leaves within a
# parent likewise, and the 16 chains take equal counts off that sequence. A
# parent wider than a strip would stretch its chain across the core, so its
# leaves go by their own position.
set parent_width [expr {round(20.0 * $dbu)}]

set by_leaf [dict create]
set leaves_of [dict create]
foreach flop [lsort -index 6 $flops] {
    lassign $flop inst x y leaf parent
    if {![dict exists $by_leaf $leaf]} { dict lappend leaves_of $parent $leaf }
    dict lappend by_leaf $leaf $flop
}

set groups {}
foreach parent [lsort [dict keys $leaves_of]] {
    set leaves [dict get $leaves_of $parent]
    set xs [lsort -integer [concat {*}[lmap leaf $leaves { lmap flop [dict get $by_leaf $leaf] { lindex $flop 1 } }]]]
    if {[lindex $xs end] - [lindex $xs 0] > $parent_width} {
        foreach leaf $leaves { lappend groups [list $leaf] }
    } else {
        lappend groups $leaves
    }
}

set keyed [lmap group $groups {
    list [mean_x [concat {*}[lmap leaf $group { dict get $by_leaf $leaf }]]] $group
}]
set sequence {}
foreach entry [lsort -real -index 0 $keyed] {
    set leaves [lsort -real -index 0 [lmap leaf [lindex $entry 1] { list [mean_x [dict get $by_leaf $leaf]] $leaf }]]
    foreach leaf $leaves {
        lappend sequence {*}[lsort -integer -index 1 [dict get $by_leaf [lindex $leaf 1]]]
    }
}

# The ring flops go to the head of one chain where the level asks for it,
# as in flow/scan_stitch.tcl.
if {[info exists ring_scan_chain]} {
    set ring_flops [lsearch -all -inline -index 5 -exact $sequence ring_clk]
    set core_flops [lsearch -all -inline -index 5 -exact $sequence clk]
    set head [expr {$ring_scan_chain * $total / $scan_chains}]
    set sequence [concat [lrange $core_flops 0 $head-1] $ring_flops [lrange $core_flops $head end]]
}

# ============================================================================
# Order along each chain
# ============================================================================

# A fragment is the part of a leaf that falls in one chain, held as
# {x y parent flops} with its centre. The fragments are joined as an open
# path between the south-west and south-east corners of the strip, at the
# distance of their centres plus a toll where the parent changes. The path
# starts in the serpentine order of flow/scan_stitch.tcl and is shortened by
# reversing sections while that gains.
set parent_toll [expr {round(20.0 * $dbu)}]

proc serpentine {members band} {
    set by_x [lsort -integer -index 1 $members]
    set half [expr {[llength $by_x] / 2}]
    set keyed {}
    foreach flop $by_x {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        if {[incr half -1] >= 0} {
            set key [list $row [expr {$row % 2 ? -$x : $x}]]
        } else {
            set key [list [expr {1000000 - $row}] [expr {$row % 2 ? $x : -$x}]]
        }
        lappend keyed [list {*}$key $flop]
    }
    set keyed [lsort -integer -index 1 $keyed]
    lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 2 }
}

proc fragments {members position} {
    set parts [dict create]
    foreach flop $members { dict lappend parts [lindex $flop 3] $flop }
    set keyed [lmap leaf [lsort [dict keys $parts]] {
        set part [dict get $parts $leaf]
        set places [lsort -integer [lmap flop $part { dict get $position [lindex $flop 0] }]]
        list [lindex $places [expr {[llength $places] / 2}]] \
            [list [mean_x $part] [mean [lmap flop $part { lindex $flop 2 }]] [lindex $part 0 4] $part]
    }]
    lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}

proc link_cost {from to toll} {
    set cost [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    if {[lindex $from 2] ne "" && [lindex $to 2] ne "" && [lindex $from 2] ne [lindex $to 2]} {
        set cost [expr {$cost + $toll}]
    }
    return $cost
}

proc shorten {route start end toll} {
    set count [llength $route]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 1} {incr i} {
            set before $start
            if {$i > 0} { set before [lindex $route $i-1] }
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set after $end
                if {$j + 1 < $count} { set after [lindex $route $j+1] }
                set first [lindex $route $i]
                set last  [lindex $route $j]
                set old [expr {[link_cost $before $first $toll] + [link_cost $last $after $toll]}]
                set new [expr {[link_cost $before $last $toll] + [link_cost $first $after $toll]}]
                if {$new < $old} {
                    set route [concat [lrange $route 0 $i-1] [list {*}[lreverse [lrange $route $i $j]]] [lrange $route $j+1 end]]
                    set first [lindex $route $i]
                    set improved 1
                }
            }
        }
    }
    return $route
}

# Within a fragment each step takes the nearest flop, less part of its
# distance to the next fragment, so that the fragment is left close to it.
set exit_pull 0.6

proc walk {from flops target pull} {
    set path {}
    lassign $target tx ty
    while {[llength $flops]} {
        lassign $from fx fy
        set best 0
        set best_cost ""
        set index 0
        foreach flop $flops {
            lassign $flop inst x y
            set cost [expr {abs($x - $fx) + abs($y - $fy) - $pull * (abs($x - $tx) + abs($y - $ty))}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend path $flop
        set flops [lreplace $flops $best $best]
        set from [lrange $flop 1 2]
    }
    return $path
}

proc route_flops {route from end pull} {
    set order {}
    set count [llength $route]
    for {set i 0} {$i < $count} {incr i} {
        set target [lrange $end 0 1]
        if {$i + 1 < $count} { set target [lrange [lindex $route $i+1] 0 1] }
        set path [walk $from [lindex $route $i 3] $target $pull]
        lappend order {*}$path
        set from [lrange [lindex $path end] 1 2]
    }
    return $order
}

# Ring flops come first, so that a chain crosses from ring_clk to clk once.
set band [expr {round(8 * $row_height * $dbu)}]
set bottom [[$block getCoreArea] yMin]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set members [lrange $sequence $first $last]

    set position [dict create]
    set index 0
    foreach flop [serpentine $members $band] { dict set position [lindex $flop 0] [incr index] }
    set xs [lsort -integer [lmap flop $members { lindex $flop 1 }]]
    set start [list [lindex $xs 0] $bottom ""]
    set end [list [lindex $xs end] $bottom ""]

    set ring_parts {}
    set core_parts {}
    foreach part [fragments $members $position] {
        if {[lindex $part 3 0 5] eq "ring_clk"} { lappend ring_parts $part } else { lappend core_parts $part }
    }
    set ring {}
    set from $start
    if {[llength $ring_parts]} {
        set ring [route_flops [shorten $ring_parts $start $end $parent_toll] $start $end $exit_pull]
        set from [list {*}[lrange [lindex $ring end] 1 2] ""]
    }
    set core [route_flops [shorten $core_parts $from $end $parent_toll] $from $end $exit_pull]
    lappend chains [list $ring $core]
}

# ============================================================================
# Stitching
# ============================================================================

# The old lockup latches go with their nets, which frees the scan inputs
# behind them.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lockup_master || ![string match scan_lockup_* [$inst getName]]} continue
    set latched [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$latched ne "NULL"} { odb::dbNet_destroy $latched }
}

# Buffers on the old links, removed below if they are left idle
set old_drivers [dict create]
foreach flop $flops {
    set net [[[lindex $flop 0] findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} { dict set old_drivers [$driver getName] $driver }
}

proc place_between {inst from to} {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $inst setPlacementStatus PLACED
}

file mkdir $build_dir/cts
set report [open $build_dir/cts/chains.txt w]
set lockups 0
set links [dict create leaf 0 parent 0 other 0]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $chains $chain] ring core
    set order [concat $ring $core]

    # scan_in reaches the chain through the buffer beside its pin.
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous $in_net
    foreach iterm [$in_net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { set previous [[$inst findITerm Y] getNet] }
    }

    set previous_flop ""
    foreach flop $order {
        set inst [lindex $flop 0]
        if {$previous_flop ne "" && [lindex $previous_flop 5] eq "ring_clk" && [lindex $flop 5] eq "clk"} {
            # A latch open while ring_clk is low holds the last ring bit over
            # the next rising edge, so the clk flop takes it without a race.
            set ring_flop [lindex $previous_flop 0]
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$ring_flop findITerm CLK] getNet]
            set latched [odb::dbNet_create $block "scan_lockup_q_$chain"]
            [$latch findITerm Q] connect $latched
            place_between $latch $ring_flop $inst
            set previous $latched
            incr lockups
        } elseif {$previous_flop ne ""} {
            if {[lindex $previous_flop 3] eq [lindex $flop 3]} {
                dict incr links leaf
            } elseif {[lindex $previous_flop 4] eq [lindex $flop 4]} {
                dict incr links parent
            } else {
                dict incr links other
            }
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_flop $flop
    }

    # scan_out takes the last QN through the buffer beside its pin, which
    # is kept from repair and so released for the change.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_buffer [net_driver $out_net]
    if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
        error "scan_out\[$chain\] has no buffer at its pin"
    }
    set kept [$out_buffer isDoNotTouch]
    $out_buffer setDoNotTouch 0
    [$out_buffer findITerm A] connect $previous
    $out_buffer setDoNotTouch $kept

    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $order] ring [llength $ring] inverting [expr {[llength $order] % 2}]"
    foreach flop $order { puts $report "  [[lindex $flop 0] getName]" }
}
close $report

# Buffers left without loads
set removed 0
dict for {name driver} $old_drivers {
    set net [[$driver findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] && ![$driver isDoNotTouch]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
}

puts [format "Scan restitch: %d flops in %d chains, %d lockup latches, %d idle buffers removed" \
          $total $scan_chains $lockups $removed]
puts [format "Scan restitch: links within a leaf %d, between leaves of one parent %d, further apart %d" \
          [dict get $links leaf] [dict get $links parent] [dict get $links other]]
global_connect
detailed_placement
