# ----------------------------------------------------------------------------
# synth.tcl  Flat synthesis of parakou_jc at the slow corner
# ----------------------------------------------------------------------------

lassign $argv out_dir phase_frac_bits threads
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# LVT first, so that flops and clock buffers come from it. A level may add
# RVT to the logic; otherwise the RVT buffers are read only for the port
# driver that the constraints name.
set logic_vts [expr {[info exists ::env(SYNTH_VTS)] && $::env(SYNTH_VTS) ne "" ? $::env(SYNTH_VTS) : "LVT SLVT"}]
set libraries {}
foreach vt $logic_vts {
    lappend libraries \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {"RVT" ni $logic_vts} { lappend libraries $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz }
lappend libraries $lib_dir/fakeram_256x64.lib
read_liberty $libraries

set vt_lefs {LVT L SLVT SL RVT R}
read_lef [concat [list $lef_dir/asap7_tech_1x_201209.lef] \
              [lmap vt $logic_vts { string cat $lef_dir/asap7sc7p5t_28_ [dict get $vt_lefs $vt] _1x_220121a.lef }] \
              [list $lef_dir/fakeram_256x64.lef]]

# ============================================================================
# Cells
# ============================================================================

# DFFHQx4 has no scan twin, and scan flops, latches and set/reset flops are
# placed only by the scan scripts. Sequential cells and clock gates stay
# LVT. Weak xp and x1p sizes crowd the pins, unless a level asks for them.
set dont_use [expr {"RVT" in $logic_vts ? {DFF*_ASAP7_75t_R ICG*_ASAP7_75t_R} : {*_ASAP7_75t_R}}]
if {![info exists ::env(SYNTH_SMALL_DRIVES)] || $::env(SYNTH_SMALL_DRIVES) ne "1"} {
    lappend dont_use *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
lappend dont_use DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG* DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ============================================================================
# Design
# ============================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set parameters {}
if {$phase_frac_bits ne ""} { set parameters [list -parameter PHASE_FRAC_BITS=$phase_frac_bits] }
read_rtl -top parakou_jc {*}$parameters $sources
link_design parakou_jc

# Clock gates that are always enabled would else be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# A level with its own clock names its own constraints.
set func_sdc  [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set synth_sdc [expr {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne "" ? $::env(SYNTH_SDC) : "constraints/synthesis.sdc"}]
read_sdc -read_dir /opt/signoff $func_sdc
read_sdc $synth_sdc

# ============================================================================
# Build and write
# ============================================================================

set effort [expr {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne "" ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out_dir/stages
write_netlist $out_dir/parakou_jc.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

report_results           > $out_dir/results.rpt
report_cell_usage -flat  > $out_dir/cell_usage.rpt
report_design_area       > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
