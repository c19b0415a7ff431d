# ----------------------------------------------------------------------------
# settings.tcl  Layout settings for parakou_jc, by stage
# ----------------------------------------------------------------------------

set design       parakou_jc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set func_sdc     constraints/func.sdc
set shift_sdc    constraints/shift.sdc

# ============================================================================
# Libraries
# ============================================================================

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
# The RVT views serve only the port driver that the constraints name.
set cell_lefs  [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                     $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_lef   $platform_dir/lef/fakeram_256x64.lef
set lib_dir    $platform_dir/lib/NLDM

# Libraries of one process corner (SS, TT or FF); the SRAM has one view.
proc corner_libraries {process} {
    set libs {}
    foreach vt {LVT SLVT} {
        lappend libs \
            $::lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    lappend libs $::lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
    lappend libs $::lib_dir/fakeram_256x64.lib
}

# Clock wires are estimated as M5 (19 ohm/um), not at the kit's average of 51.
set clock_wire_layer M5

# From the clock tree on, setup is repaired at slow and hold at both.
set timing_corners {slow SS fast FF}

set dont_use_cells {
    *_ASAP7_75t_R
    *x1p*_ASAP7_75t_*  *xp*_ASAP7_75t_*
    DFFHQx4_*  DFFLQ*  DFFASRHQN*  DHL*  ICG*
    DFF*_ASAP7_75t_SL  SDF*_ASAP7_75t_SL  DLL*_ASAP7_75t_SL
}

# Without corners, the slow libraries alone
proc read_libraries {{corners {}}} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs [list $::sram_lef]] { read_lef $lef }
    if {![llength $corners]} {
        foreach lib [corner_libraries SS] { read_liberty $lib }
        return
    }
    define_corners {*}[dict keys $corners]
    dict for {corner process} $corners {
        foreach lib [corner_libraries $process] { read_liberty -corner $corner $lib }
    }
}

# The layout leaves scan_en free, so that shift paths are timed too. With
# corners, shift is read as a mode of its own: both clocks pulse together
# there, so the paths between them need hold repair as well.
proc read_constraints {{with_shift 0}} {
    set ::scan_en_free 1
    if {$with_shift} {
        read_sdc -mode func $::func_sdc
    } else {
        read_sdc $::func_sdc
    }
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use_cells
    set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {$built} { set_propagated_clock [all_clocks] }
    if {!$with_shift} return

    read_sdc -mode shift $::shift_sdc
    if {[info exists ::func_scan_en_held] && $::func_scan_en_held} {
        set_mode func
        set_case_analysis 0 [get_ports scan_en]
        set_mode shift
    }
    # Parasitics read by name (read_spef -name) serve the shift scenes too.
    dict for {corner process} $::timing_corners {
        set spef {}
        if {[info exists ::scene_spef] && [dict exists $::scene_spef $corner]} { set spef [list -spef [dict get $::scene_spef $corner]] }
        define_scene shift_$corner -mode shift -liberty [corner_libraries $process] {*}$spef
    }
    set_mode shift
    if {$built} { set_propagated_clock [all_clocks] }
    set_mode func
}

proc open_stage {stage {corners {}}} {
    set_thread_count $::threads
    read_libraries $corners
    read_db $::build_dir/$stage/$stage.odb
    read_constraints [llength $corners]
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db      $::build_dir/$stage/$stage.odb
    write_def     $::build_dir/$stage/$stage.def
    write_verilog $::build_dir/$stage/$stage.v
}

# Cell counts, flops, area and SLVT share; taps, fillers and SRAMs apart
proc report_cells {file} {
    set counts [dict create cells 0 logic 0 flops 0 slvt 0 taps 0 srams 0]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} { dict incr counts srams; continue }
        if {[string match TAPCELL* $name]} { dict incr counts taps; continue }
        if {[$master getType] eq "CORE_SPACER"} continue
        dict incr counts cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {![regexp {^(BUF|TIE)} $name]} { dict incr counts logic }
        if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
        if {[string match *_SL $name]} { dict incr counts slvt }
    }
    set handle [open $file w]
    puts $handle [format "cells             %6d" [dict get $counts cells]]
    puts $handle [format "without buf/tie   %6d" [dict get $counts logic]]
    puts $handle [format "flops             %6d" [dict get $counts flops]]
    puts $handle [format "SLVT share        %6.1f %%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
    puts $handle [format "cell area         %8.1f um2" $area]
    puts $handle [format "taps              %6d" [dict get $counts taps]]
    puts $handle [format "SRAMs             %6d" [dict get $counts srams]]
    close $handle
}

# ============================================================================
# Floorplan
# ============================================================================

# Outline frozen with the RTL: the floorplan takes these sizes as they
# stand, and the start utilization becomes a measured figure.
set die_width         178.200
set die_height        118.800
set core_width        174.960
set core_height       116.640
set start_utilization 0.54
set aspect_ratio      1.5
set site_name         asap7sc7p5t
set row_height        0.270
set site_width        0.054

set sram_master       fakeram_256x64
set sram_halo         2.0
set lane_count        4
set min_row_width     14.0

set tap_master        TAPCELL_ASAP7_75t_L
# Half the kit's 30 um reach in each row, since taps alternate between rows.
set tap_distance      25

set signal_layers     {M2 M7}
set clock_layers      {M4 M7}
set pin_layer_ns      M5
set pin_layer_ew      M4
set pin_tracks        4

# ============================================================================
# Power grid
# ============================================================================

# layer  width  spacing  pitch  offset (um)
set strap_layers {
    M5     0.120  0.072    2.70   0.300
    M6     0.288  0.096    5.40   0.513
    M7     0.544  0.480    5.40   1.000
    M8     1.600  1.600    8.64   1.000
    M9     1.600  1.600    8.64   1.000
}
set workload_power    0.150
set sram_power        0.002

# ============================================================================
# Scan
# ============================================================================

set scan_chains       16
set sync_pattern      {u_sync|sync_ff}
set lockup_master     DLLx1_ASAP7_75t_L
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# ============================================================================
# Placement
# ============================================================================

set place_density     0.62
set port_buffer       BUFx2_ASAP7_75t_L
set improve_effort    2

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer      BUFx16f_ASAP7_75t_L
set sram_clock_buffer      BUFx6f_ASAP7_75t_L
set ring_delay_buffer      BUFx4_ASAP7_75t_L
set clock_cluster_size     24
set clock_cluster_diameter 20

# Times in ps
set clock_max_skew         30
set clock_max_slew         50
set sram_clock_lead        60
set ring_clock_tolerance   8

# Repair after the tree. Setup repair gives away any slack above its
# margin for area, so the margin holds the inner sample stages near the
# port stages (per-stage spread of at most 150 ps).
set setup_margin           130
set hold_margin            5

# Repair takes out buffers that it finds idle, port buffers too, and the
# ports then meet logic directly.
proc keep_port_buffers {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getName] in {clk ring_clk}} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
        }
    }
}

# ============================================================================
# Routing
# ============================================================================

# Capacity held back from the global router on every signal layer
set route_adjustment       0.25
# Each threshold voltage has its own implant, so each has its own fillers.
set filler_masters         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ============================================================================
# ECO
# ============================================================================

set eco_setup_margin       0
set eco_hold_margin        0

# The routed table keeps the port stages near their external budgets (in
# about 240 ps, out about 255 ps), so every inner sample stage is lifted
# to this slack by threshold-voltage swaps, which need no new routing.
set eco_stage_target       125
set eco_slvt_ceiling       0.30

# ============================================================================
# Timing reports
# ============================================================================

# Register D pins of the sample pipeline by stage, all lanes together. Each
# lane's valid bit is counted in its own stage.
set sample_stage_patterns {
    in  {^u_input\.s1_}
    S2  {^u_lane\d\.(u_window\.s2_|stage_valid_q\[2\])}
    S3  {^u_lane\d\.(g_interp\[\d\]\.u_farrow\.s3_|stage_valid_q\[3\])}
    S4  {^u_lane\d\.(g_interp\[\d\]\.u_farrow\.s4_|stage_valid_q\[4\])}
    S5  {^u_lane\d\.(g_interp\[\d\]\.u_farrow\.s5_|stage_valid_q\[5\])}
    S6  {^u_lane\d\.(g_interp\[\d\]\.u_farrow\.s6_|stage_valid_q\[6\])}
    S7  {^u_lane\d\.(g_interp\[\d\]\.u_farrow\.s7_|stage_valid_q\[7\])}
    S8  {^u_lane\d\.(g_interp\[\d\]\.u_farrow\.s8_|stage_valid_q\[8\])}
    S9  {^u_lane\d\.(g_interp\[\d\]\.u_farrow\.(s9_|y_q)|stage_valid_q\[9\])}
}

proc sample_stage_endpoints {} {
    set endpoints [dict create]
    foreach {name pattern} $::sample_stage_patterns { dict set endpoints $name {} }
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin name] ne "D"} continue
        set instance [get_full_name [get_property $pin instance]]
        foreach {name pattern} $::sample_stage_patterns {
            if {[regexp $pattern $instance]} {
                dict lappend endpoints $name $pin
                break
            }
        }
    }
    dict set endpoints out [get_ports {smp_out_data* smp_out_valid}]
    return $endpoints
}

# Worst setup slack of each stage at one corner, one line a stage
proc report_stage_slack {file {corner slow}} {
    set handle [open $file w]
    dict for {name pins} [sample_stage_endpoints] {
        set worst 1e30
        set worst_pin ""
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {$slack < $worst} {
                set worst $slack
                set worst_pin [get_full_name $pin]
            }
        }
        puts $handle [format "%-4s %8.1f  %5d  %s" $name $worst [llength $pins] $worst_pin]
    }
    close $handle
}

# Late and early arrival of a rising clock edge at a pin, from the edge
proc pin_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [list $early $late]
        }
    }
    return {}
}

# Clock pins of the registers that ports reach or leave from
proc port_registers {} {
    set inputs [get_ports -quiet {smp_in_* rst_n west_in_* east_in_* err_in_* csum_in_* scan_in* ring_in ring_shift ring_update ring_capture ring_rst_n}]
    set pins {}
    foreach end [get_fanout -from $inputs -endpoints_only] {
        set clock_pin [get_pins -quiet [get_name [$end instance]]/CLK]
        if {$clock_pin ne "" && [get_property $clock_pin is_register_clock]} { dict set pins [get_full_name $clock_pin] 1 }
    }
    foreach start [get_fanin -to [all_outputs] -startpoints_only] {
        if {![get_property $start is_port]} { dict set pins [get_full_name $start] 1 }
    }
    dict keys $pins
}

# Latency of the rising-edge registers of a clock, by pin name; SRAMs and
# clock gates are left out, as the port budgets leave them out.
proc register_latencies {clock corner} {
    set latencies {}
    foreach pin [get_pins -quiet [all_registers -rise_clock $clock -edge_triggered -clock_pins]] {
        set ref [get_property [$pin instance] ref_name]
        if {$ref eq $::sram_master || [string match ICG* $ref]} continue
        set times [pin_latency $pin $corner]
        if {[llength $times]} { dict set latencies [get_full_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}] }
    }
    return $latencies
}

# Slack at each corner, then the tree: insertion at the registers and
# SRAMs, spread of the port registers about the mean, and clock-pin slew.
proc report_timing_summary {file} {
    set handle [open $file w]
    foreach corner [dict keys $::timing_corners] {
        puts $handle [format "%-5s setup WNS %8.1f TNS %10.1f    hold WNS %8.1f TNS %10.1f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    foreach corner [dict keys $::timing_corners] {
        set scene shift_$corner
        if {$scene ni [lmap item [sta::scenes] { $item name }]} continue
        puts $handle [format "%-5s shift hold WNS %8.1f TNS %10.1f" $corner \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }

    set port_pins [port_registers]
    set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $::sram_master" *] -filter "name == clk"]
    foreach clock {clk ring_clk} {
        foreach corner [dict keys $::timing_corners] {
            set latencies [register_latencies $clock $corner]
            set values [dict values $latencies]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set spread 0.0
            set ports 0
            foreach pin $port_pins {
                if {![dict exists $latencies $pin]} continue
                set spread [expr {max($spread, abs([dict get $latencies $pin] - $mean))}]
                incr ports
            }
            puts $handle [format "%-8s %-5s registers %5d  latency min %6.1f mean %6.1f max %6.1f  port registers %4d within %5.1f of the mean" \
                $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $ports $spread]
        }
    }
    foreach pin $sram_pins {
        set line [format "%-36s" [get_full_name $pin]]
        foreach corner [dict keys $::timing_corners] { append line [format "  %s %6.1f" $corner [lindex [pin_latency $pin $corner] 1]] }
        puts $handle $line
    }

    set slew 0.0
    foreach pin [concat [get_pins -quiet [all_registers -clock_pins]] $sram_pins] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $handle [format "clock-pin slew at most %.1f (slow)" $slew]
    close $handle
}

# ============================================================================
# Another sign-off level
# ============================================================================

# A level with its own clock or margins names a file of overrides, which
# comes last so that it wins over every value above.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
