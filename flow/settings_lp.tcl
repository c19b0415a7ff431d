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

set dont_use_cells {
    *x1p*_ASAP7_75t_*  *xp*_ASAP7_75t_*
    DFFHQx4_*  DFFLQ*  DFFASRHQN*  DHL*  ICG*
    DFF*_ASAP7_75t_SL  SDF*_ASAP7_75t_SL  DLL*_ASAP7_75t_SL
    DFF*_ASAP7_75t_R   SDF*_ASAP7_75t_R   DLL*_ASAP7_75t_R
}

# ============================================================================
# Clock tree
# ============================================================================

# Repair holds paths outside the sample pipeline at this slack. The inner
# sample stages (S2 to S9) must stay within 150 ps of the input port stage,
# about 234 ps, so repair sees their capture registers with this much more.
set setup_margin       30
set inner_stage_margin 75

# Setup repair alone sees the inner stages' extra margin, as extra clock
# uncertainty on their capture registers. Reports and every other step
# time them as sign-off does.
proc inner_stage_clock_pins {} {
    set pins {}
    dict for {stage ends} [sample_stage_endpoints] {
        if {$stage in {in out}} continue
        foreach pin $ends { lappend pins [get_pins [get_full_name [get_property $pin instance]]/CLK] }
    }
    return $pins
}

rename repair_timing repair_timing_uniform
proc repair_timing {args} {
    if {"-setup" ni $args} { return [repair_timing_uniform {*}$args] }
    set pins [inner_stage_clock_pins]
    set_clock_uncertainty -setup [expr {27 + $::inner_stage_margin}] $pins
    set status [catch { repair_timing_uniform {*}$args } result]
    unset_clock_uncertainty -setup $pins
    if {$status} { error $result }
    return $result
}

# ============================================================================
# Routing
# ============================================================================

set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
