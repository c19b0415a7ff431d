# ----------------------------------------------------------------------------
# settings.tcl  Layout settings for parakou_jc, by stage
# ----------------------------------------------------------------------------

set design       parakou_jc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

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

set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
lappend slow_libs $lib_dir/fakeram_256x64.lib

set dont_use_cells {
    *_ASAP7_75t_R
    *x1p*_ASAP7_75t_*  *xp*_ASAP7_75t_*
    DFFHQx4_*  DFFLQ*  DFFASRHQN*  DHL*  ICG*
    DFF*_ASAP7_75t_SL  SDF*_ASAP7_75t_SL  DLL*_ASAP7_75t_SL
}

proc read_libraries {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs [list $::sram_lef]] { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

# The layout leaves scan_en free, so that shift paths are timed too.
proc read_constraints {} {
    set ::scan_en_free 1
    read_sdc constraints/func.sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc open_stage {stage} {
    set_thread_count $::threads
    read_libraries
    read_db $::build_dir/$stage/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db      $::build_dir/$stage/$stage.odb
    write_def     $::build_dir/$stage/$stage.def
    write_verilog $::build_dir/$stage/$stage.v
}

# Cell counts, flops, area and SLVT share, taps and SRAMs apart
proc report_cells {file} {
    set counts [dict create cells 0 logic 0 flops 0 slvt 0 taps 0 srams 0]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} { dict incr counts srams; continue }
        if {[string match TAPCELL* $name]} { dict incr counts taps; continue }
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

set start_utilization 0.54
set aspect_ratio      1.5
set core_margin_rows  4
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
