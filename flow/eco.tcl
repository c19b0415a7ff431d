# ----------------------------------------------------------------------------
# eco.tcl  Stage slack and repair on sign-off parasitics
# ----------------------------------------------------------------------------

source flow/settings.tcl
set ::clock_tree_built 1
set_thread_count $threads
read_libraries $timing_corners
read_db $build_dir/detail_route/detail_route.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $build_dir/eco

# ============================================================================
# Sign-off parasitics of the routed layout
# ============================================================================

# The sign-off command extracted these from the routed DEF. The functional
# scenes take them by corner, the shift scenes by name.
set spef_dir $::env(ECO_SPEF_DIR)
set scene_spef {}
foreach {corner file} {slow SS fast FF} {
    read_spef -corner $corner $spef_dir/$file.spef
    read_spef -name ${corner}_routed $spef_dir/$file.spef
    dict set scene_spef $corner ${corner}_routed
}
read_constraints 1
report_timing_summary $build_dir/eco/before.rpt
report_stage_slack $build_dir/eco/stages_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco/limits_before.rpt

# ============================================================================
# Threshold-voltage swaps on the inner sample stages
# ============================================================================

# Cells on the worst path into each endpoint below the target go to their
# next lower threshold voltage (RVT to LVT, LVT to SLVT) of the same
# footprint, so the routes stand as they are. Flops, clock gates and the
# kept port buffers stay as they are. A swap that costs hold at either
# corner is taken back.
proc faster_twin {master} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} { return "" }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL)} $base]} { return "" }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get {R L L SL} $vt]]
    expr {[llength $twin] ? [lindex $twin 0] : ""}
}

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER)} $name]} continue
        incr cells
        if {[string match *_SL $name]} { incr slvt }
    }
    expr {double($slvt) / $cells}
}

proc hold_slack {} {
    set worst 1e30
    foreach scene [lmap item [sta::scenes] { $item name }] {
        set worst [expr {min($worst, [worst_slack -min -scene $scene])}]
    }
    return $worst
}

set hold_floor [expr {min([hold_slack], $eco_hold_margin)}]
set inner {}
dict for {stage pins} [sample_stage_endpoints] {
    if {$stage ni {in out}} { lappend inner {*}$pins }
}

set swaps 0
set undone 0
set left {}
for {set round 0} {$round < 8} {incr round} {
    set low [lmap pin $inner { expr {[get_property $pin slack_max] < $eco_stage_target ? $pin : [continue]} }]
    if {![llength $low] || [slvt_share] > $eco_slvt_ceiling} break
    set changed 0
    foreach pin $low {
        if {[get_property $pin slack_max] >= $eco_stage_target} continue
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        set round_swaps {}
        foreach point [get_property $path points] {
            set cell [get_property [get_property $point pin] instance]
            if {$cell eq "" || [get_property $cell ref_name] eq ""} continue
            set name [get_full_name $cell]
            if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} continue
            set twin [faster_twin [get_property $cell ref_name]]
            if {$twin eq "" || [dict exists $round_swaps $name]} continue
            dict set round_swaps $name [get_property $cell ref_name]
            replace_cell $cell $twin
        }
        if {![dict size $round_swaps]} continue
        if {[hold_slack] < $hold_floor} {
            dict for {name master} $round_swaps { replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0] }
            incr undone [dict size $round_swaps]
            continue
        }
        incr swaps [dict size $round_swaps]
        incr changed
    }
    if {!$changed} break
}
set left [lmap pin $inner { expr {[get_property $pin slack_max] < $eco_stage_target ? [get_full_name $pin] : [continue]} }]
puts [format "ECO: %d cells to a lower Vt, %d swaps taken back for hold, %d inner sample ends below %d ps, SLVT share %.1f%%" \
          $swaps $undone [llength $left] $eco_stage_target [expr {100 * [slvt_share]}]]
report_stage_slack $build_dir/eco/stages_after.rpt

# ============================================================================
# Repair and incremental routing, only where a miss remains
# ============================================================================

# Repair pads ends that already meet their margins, so it runs only where
# ends miss. Its buffers and resized cells need new routes.
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set rerouted 0
set upsize [expr {[info exists eco_launch_master] && [llength $left]}]
if {$upsize || [worst_slack -max] < $eco_setup_margin || [hold_slack] < $eco_hold_margin || [string trim $limits] ne ""} {
    global_route -start_incremental

    # A level may size up the flop that launches the worst path into each
    # inner end that the swaps left below the target: those paths are all
    # SLVT and start at loaded SDFHx1 and SDFHx2 flops. The larger flop is
    # legalized and routed below, and a size that costs hold is taken back.
    # Each round takes the worst path again, since another flop of the same
    # bus often leads once the first is sized up.
    set upsized {}
    set tried {}
    for {set round 0} {$upsize && $round < 8} {incr round} {
        set launch_master [lindex [get_lib_cells */$eco_launch_master] 0]
        set changed 0
        foreach pin $inner {
            if {[get_property $pin slack_max] >= $eco_stage_target} continue
            set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
            set flop [get_property [get_property $path startpoint] instance]
            set master [get_property $flop ref_name]
            set name [get_full_name $flop]
            if {$master eq "" || ![regexp {^SDFHx[123]_ASAP7_75t_L$} $master] || $name in $tried} continue
            lappend tried $name
            replace_cell $flop $launch_master
            if {[hold_slack] < $hold_floor} {
                replace_cell $flop [lindex [get_lib_cells */$master] 0]
                continue
            }
            lappend upsized $name
            incr changed
        }
        if {!$changed} break
    }
    set left [lmap pin $inner { expr {[get_property $pin slack_max] < $eco_stage_target ? [get_full_name $pin] : [continue]} }]
    puts "ECO: [llength $upsized] launch flops sized up, [llength $left] inner sample ends below $eco_stage_target ps"

    repair_design
    if {[worst_slack -max] < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
    if {[hold_slack] < $eco_hold_margin} { repair_timing -hold -hold_margin $eco_hold_margin }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco/drc.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
    set rerouted 1
}
puts "ECO: incremental routing [expr {$rerouted ? "run" : "not needed"}]"
check_antennas -report_file $build_dir/eco/antenna.rpt
check_wiring
check_placement -verbose

# ============================================================================
# Timing after the change
# ============================================================================

# Swaps change no wire, so the sign-off parasitics still hold. After new
# routes the flow's own extraction stands in until sign-off.
save_stage eco
if {$rerouted} { extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules }
report_timing_summary $build_dir/eco/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco/limits.rpt
report_cells $build_dir/eco/cells.rpt
