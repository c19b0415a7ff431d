# ----------------------------------------------------------------------------
# scan_stitch.tcl  Sixteen scan chains stitched by placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
open_stage place
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# A level may add spare cells here, so that their flops join the chains.
if {[info exists spare_script]} { source $spare_script }

# ============================================================================
# Scan flops and their clocks
# ============================================================================

# Follows a clock net back through gates and buffers to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK A}} { set next [$iterm getNet] }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk ring_clk}} { error "scan flop [$inst getName] has no clock from a port" }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $clock $x $y]
}
set total [llength $flops]

# ============================================================================
# Chain order
# ============================================================================

# Flops go to the chains by position: sixteen strips of equal count from west
# to east. Each chain runs north up the west half of its strip and back south
# down the east half, in bands of a few rows, so that both ends lie near the
# scan pins on the south edge.
set band [expr {round(8 * $row_height * $dbu)}]
set by_x [lsort -integer -index 2 $flops]

# A level may gather every ring flop at the head of one chain, so that the
# constraints can time that chain's scan input against ring_clk.
if {[info exists ring_scan_chain]} {
    set ring_flops [lsearch -all -inline -index 1 -exact $by_x ring_clk]
    set core_flops [lsearch -all -inline -index 1 -exact $by_x clk]
    set head [expr {$ring_scan_chain * $total / $scan_chains}]
    set by_x [concat [lrange $core_flops 0 $head-1] $ring_flops [lrange $core_flops $head end]]
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set members [lrange $by_x $first $last]
    set half [expr {[llength $members] / 2}]
    set strip {}
    foreach flop $members {
        lassign $flop inst clock x y
        set row [expr {$y / $band}]
        if {[incr half -1] >= 0} {
            set key [list $row [expr {$row % 2 ? -$x : $x}]]
        } else {
            set key [list [expr {1000000 - $row}] [expr {$row % 2 ? $x : -$x}]]
        }
        lappend strip [list {*}$key {*}$flop]
    }
    set strip [lsort -integer -index 1 $strip]
    set strip [lsort -integer -index 0 $strip]

    # Ring flops come first, so that a chain crosses from ring_clk to clk once.
    set ring {}
    set core {}
    foreach entry $strip {
        lassign $entry row key inst clock
        if {$clock eq "ring_clk"} { lappend ring $inst } else { lappend core $inst }
    }
    lappend chains [list $ring $core]
}

# ============================================================================
# Stitching
# ============================================================================

proc new_net {name} { odb::dbNet_create $::block $name }

proc place_near {inst iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend xs $x; lappend ys $y }
    }
    if {![llength $xs]} return
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
}

proc port_location {bterm} {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

proc buffer {name from to} {
    set inst [odb::dbInst_create $::block [$::db findMaster $::port_buffer] $name]
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $to
    return $inst
}

file mkdir $build_dir/scan_stitch
set report [open $build_dir/scan_stitch/chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $chains $chain] ring core
    set order [concat $ring $core]

    # scan_in through a buffer beside its pin
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net  [$in_port getNet]
    set first_si [new_net "scan_in_buffered_$chain"]
    set in_buffer [buffer "scan_in_buffer_$chain" $in_net $first_si]
    lassign [port_location $in_port] x y
    $in_buffer setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
    $in_buffer setPlacementStatus PLACED

    set previous $first_si
    set previous_inst ""
    foreach inst $order {
        if {$previous_inst ne "" && $inst eq [lindex $core 0] && [llength $ring]} {
            # A latch open while ring_clk is low holds the last ring bit over
            # the next rising edge, so the clk flop takes it without a race.
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set latched [new_net "scan_lockup_q_$chain"]
            [$latch findITerm Q] connect $latched
            place_near $latch [list [$previous_inst findITerm QN] [$inst findITerm CLK]]
            set previous $latched
            incr lockups
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [new_net "[$inst getName].scan_qn"]
            [$inst findITerm QN] connect $previous
        }
        set previous_inst $inst
    }

    # scan_out takes the last QN in place of the constant that the RTL ties.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$out_port getNet]
    set driver ""
    foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$driver_inst ne "" && [string match BUF* [[$driver_inst getMaster] getName]]} {
        [$driver_inst findITerm A] connect $previous
    } else {
        if {$driver ne ""} { $driver disconnect }
        set out_buffer [buffer "scan_out_buffer_$chain" $previous $out_net]
        lassign [port_location $out_port] x y
        $out_buffer setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
        $out_buffer setPlacementStatus PLACED
    }

    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $order] ring [llength $ring] inverting [expr {[llength $order] % 2}]"
    foreach inst $order { puts $report "  [$inst getName]" }
}
close $report

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}

puts "Scan stitch: $total flops in $scan_chains chains, $lockups lockup latches"
global_connect
save_stage scan_stitch
