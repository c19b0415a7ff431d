# ----------------------------------------------------------------------------
# settings_lp.tcl  Overrides of the low-power revision, by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Libraries
# ============================================================================

# RVT joins the logic. Flops, latches, clock gates and the clock buffers,
# which the tree names, stay LVT.
proc corner_libraries {process} {
    set libs {}
    foreach vt {LVT SLVT RVT} {
        lappend libs \
            $::lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    lappend libs $::lib_dir/fakeram_256x64.lib
}

# The smallest drives (xp and x1p) are free, hold buffers among them.
set dont_use_cells {
    DFFHQx4_*  DFFLQ*  DFFASRHQN*  DHL*  ICG*
    DFF*_ASAP7_75t_SL  SDF*_ASAP7_75t_SL  DLL*_ASAP7_75t_SL
    DFF*_ASAP7_75t_R   SDF*_ASAP7_75t_R   DLL*_ASAP7_75t_R
}

# ============================================================================
# Spare cells
# ============================================================================

# Spare groups join the placement after global placement, ahead of the scan
# chains (flow/scan_stitch.tcl), so that a later fix can be made in metal.
set spare_script flow/spares.tcl

# An 8 by 5 grid puts every register of run 35 within 22.4 um (Manhattan)
# of a group, grid points on an SRAM moved beside it, against the 25 um
# that the groups must reach.
set spare_grid_columns 8
set spare_grid_rows    5
set spare_reach        25

# kind  master  count; each group also has its own tie cell
set spare_cells {
    flop   SDFHx1_ASAP7_75t_L   2
    nand2  NAND2x1_ASAP7_75t_L  2
    nor2   NOR2x1_ASAP7_75t_L   2
    inv    INVx1_ASAP7_75t_L    2
    aoi21  AOI21x1_ASAP7_75t_L  1
    oai21  OAI21x1_ASAP7_75t_L  1
    xor2   XOR2x2_ASAP7_75t_L   1
    buf    BUFx2_ASAP7_75t_L    1
    hb     HB1xp67_ASAP7_75t_L  1
}
set spare_tie TIELOx1_ASAP7_75t_L

# One more group beside each cluster of control and recursion registers,
# where a late fix is most likely. The group beside the ring has its flops
# on ring_clk, so that a fix there leaves the trees and chains as they are.
# name  clock  registers
set spare_clusters {
    u_config      clk       ^u_config[.]
    u_ring        ring_clk  ^u_ring[.]
    u_phase       clk       ^u_phase[.](integ|estimate|ramp_[a-z]+|commit|u[0-9]_valid)_q
    u_ted         clk       ^u_ted[.](block_[a-z]+|end_code|stage_[a-z]+|err_valid|psum_valid|clear_copy|add_copy|shift_sel)_q
    u_lane0       clk       ^u_lane0[.]stage_valid_q
    u_lane1       clk       ^u_lane1[.]stage_valid_q
    u_lane2       clk       ^u_lane2[.]stage_valid_q
    u_lane3       clk       ^u_lane3[.]stage_valid_q
    u_delay_line  clk       ^u_delay_line[.](cycle|sram_addr|read_offset|delay_seen|fill_wait|restart|rd_ok|sram_ce|sram_we)_q
}

# ============================================================================
# Clock tree
# ============================================================================

# Leaf buffers draw three quarters of the 1.1 clock network's 5.94 mW
# (run 31). Clusters of up to 40 sinks within 40 um gave the lowest clock
# power of the trees tried on one placement, 7% below the 1.1 settings
# (24 sinks within 20 um), while smaller buffer sizes alone raised it.
set clock_cluster_size     40
set clock_cluster_diameter 40

# Repair holds paths outside the sample pipeline at this slack. The inner
# sample stages (S2 to S9) must stay within 150 ps of the input port stage,
# about 234 ps, so repair sees their capture registers with this much more.
set setup_margin       30
set inner_stage_margin 75

# The top's flat timing wants 5 ps of hold at FF, and sign-off read 1.1
# about 2 ps below the flow's extraction.
set hold_margin        8

# Hold repair sees the S1 registers with this much more. They stay at the
# mean arrival and take smp_in_data with no minimum delay, and on the first
# layout with spare cells routing moved their leaves later, so that they
# read 6.5 ps below their repaired hold at sign-off (+1.5 ps at FF).
set input_stage_hold_margin 6

# Setup repair sees the inner stages' extra margin and hold repair the S1
# margin, as extra clock uncertainty on their capture registers. Reports
# and every other step time them as sign-off does.
proc stage_clock_pins {inner} {
    set pins {}
    dict for {stage ends} [sample_stage_endpoints] {
        if {$stage eq "out" || ($stage eq "in") == $inner} continue
        foreach pin $ends { lappend pins [get_pins [get_full_name [get_property $pin instance]]/CLK] }
    }
    return $pins
}

# Only the layout tool has the command; other readers of the settings skip it.
source tools/hold_repair.tcl
if {[llength [info commands repair_timing]]} {
    rename repair_timing repair_timing_uniform
    proc repair_timing {args} {
        if {"-setup" in $args} {
            set check -setup
            set pins [stage_clock_pins 1]
            set_clock_uncertainty -setup [expr {27 + $::inner_stage_margin}] $pins
        } elseif {"-hold" in $args} {
            set check -hold
            set pins [stage_clock_pins 0]
            set_clock_uncertainty -hold [expr {10 + $::input_stage_hold_margin}] $pins
            # On the sign-off parasitics of the routed layout, repair pads only
            # the ends that miss, so that a near miss adds a few buffers and
            # not hundreds (tools/hold_repair.tcl).
            if {[info exists ::scene_spef]} { lappend args {*}[missed_hold_only_options] }
        } else {
            return [repair_timing_uniform {*}$args]
        }
        set status [catch { repair_timing_uniform {*}$args } result]
        unset_clock_uncertainty $check $pins
        if {$status} { error $result }
        return $result
    }
}

# Input port registers that drive no output hang on a shallower branch,
# so that their inputs need fewer hold buffers. S1 drives the edge outputs
# and stays at the mean, as do the output registers. One level of the tree
# is about 30 ps at SS, inside the port skew window of 44.4 ps.
set early_input_ports    {west_in_* east_in_* err_in_* csum_in_*}
set branch_buffer        BUFx4_ASAP7_75t_L
set early_feed_tolerance 3
set early_least_lead     10
set early_window         40

# The top balances its spine to the mean clk arrival of 1.1's models, 204.2
# ps at SS and 125.4 ps at FF from an ideal edge at the pin. On the layout
# of run 34 this tree gave 179.6 and 106.1 ps with nothing at the pin, and
# 209.1 and 125.7 ps with a BUFx16f there, against 230.7 and 134.7 ps with
# the BUFx4 that aiming at the driven arrival had chosen.
set clock_pin_buffer     BUFx16f_ASAP7_75t_L

proc port_capture_clock_pins {ports} {
    set pins {}
    foreach end [get_fanout -from [get_ports $ports] -endpoints_only] {
        set pin [get_pins -quiet [get_name [$end instance]]/CLK]
        if {$pin ne ""} { dict set pins [get_full_name $pin] 1 }
    }
    dict keys $pins
}

proc port_launch_clock_pins {ports} {
    set pins {}
    foreach start [get_fanin -to [get_ports $ports] -startpoints_only] {
        if {![get_property $start is_port]} { dict set pins [get_full_name $start] 1 }
    }
    dict keys $pins
}

# Clock pins by the net that clocks them
proc pins_by_net {pins} {
    set groups {}
    foreach pin $pins {
        set iterm [[ord::get_db_block] findITerm $pin]
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    return $groups
}

# A new clock buffer at the centre of its sinks, which move to its output
proc branch_buffer {name sinks feed} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::branch_buffer] $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $feed
    return $buffer
}

proc take_back_branch {buffer sinks leaf} {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Nets above a leaf net, through buffers only
proc clock_ancestors {net} {
    set ancestors {}
    while 1 {
        set driver [driver_pin $net]
        if {$driver eq "" || ![string match BUF* [get_property [get_cells [file dirname $driver]] ref_name]]} break
        set net [[[[ord::get_db_block] findInst [file dirname $driver]] findITerm A] getNet]
        lappend ancestors $net
    }
    return $ancestors
}

proc group_arrival {sinks} {
    set total 0.0
    foreach iterm $sinks { set total [expr {$total + [rising_arrival [$iterm getName]]}] }
    expr {$total / [llength $sinks]}
}

proc clock_tree_changes {} {
    set block [ord::get_db_block]
    set output_registers [port_launch_clock_pins [all_outputs]]
    set early [lmap pin [port_capture_clock_pins $::early_input_ports] { expr {$pin in $output_registers ? [continue] : $pin} }]

    # Early registers get a branch buffer of their own, fed two levels
    # above their leaf where buffers drive those nets. A clock gate's own
    # output is never a feed, since its weak drive would slow the whole
    # gated branch. A branch that slows its feed by more than the
    # tolerance, and with it the other leaves there, that gains less than
    # the least lead, or that leaves the window is taken back.
    set early_branches {}
    set index 0
    set left 0
    dict for {leaf sinks} [pins_by_net $early] {
        set feeds [lmap net [clock_ancestors [$block findNet $leaf]] {
            set driver [driver_pin $net]
            expr {$driver ne "" && [string match BUF* [get_property [get_cells [file dirname $driver]] ref_name]] ? $net : [break]}
        }]
        if {![llength $feeds]} {
            incr left [llength $sinks]
            continue
        }
        set feed [lindex $feeds [expr {min(1, [llength $feeds] - 1)}]]
        set before [list [rising_arrival [driver_pin $feed]] [group_arrival $sinks]]
        set buffer [branch_buffer early_clock_branch_[incr index] $sinks $feed]
        lappend early_branches [list $buffer $sinks [$block findNet $leaf] $feed $before]
    }
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set moved 0
    foreach branch $early_branches {
        lassign $branch buffer sinks leaf feed before
        lassign $before feed_before group_before
        set slowed [expr {[rising_arrival [driver_pin $feed]] - $feed_before}]
        set arrival [group_arrival $sinks]
        if {$slowed <= $::early_feed_tolerance && $arrival <= $group_before - $::early_least_lead && $arrival >= $mean - $::early_window} {
            incr moved [llength $sinks]
            continue
        }
        take_back_branch $buffer $sinks $leaf
        incr left [llength $sinks]
    }

    # Buffer at the clk pin
    set port [$block findBTerm clk]
    set box [[lindex [$port getBPins] 0] getBBox]
    set dbu [$block getDefUnits]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.0}]]
    insert_buffer -net clk -buffer_cell $::clock_pin_buffer -location $location -buffer_name clk_pin_buffer -net_name clk_buffered
    estimate_parasitics -placement

    set latencies [register_latencies clk slow]
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set early_offsets [lmap pin $early { expr {[dict get $latencies $pin] - $mean} }]
    puts [format "clock branches: %d early registers on branches, %d left, %.1f to %.1f ps from the mean; mean %.1f with the driver (slow)" \
              $moved $left [tcl::mathfunc::min {*}$early_offsets] [tcl::mathfunc::max {*}$early_offsets] [mean_clock_arrival clk slow]]
}

# ============================================================================
# Routing
# ============================================================================

set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ============================================================================
# ECO
# ============================================================================

# Inner sample stages are lifted to the floor below the input port stage
# with a few picoseconds in hand.
set eco_stage_target    95
set eco_hold_margin     6

# ============================================================================
# Timing modes
# ============================================================================

# Where the shift mode is loaded beside func, func holds scan_en low as
# sign-off does. Free, it drew repair to scan_en paths into the ring_clk
# registers under the crossing bound, which only shift mode uses.
set func_scan_en_held 1
