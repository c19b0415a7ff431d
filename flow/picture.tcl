# ----------------------------------------------------------------------------
# picture.tcl  Picture of a layout, cells only
# ----------------------------------------------------------------------------

source flow/settings.tcl
foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef]] { read_lef $lef }

# PICTURE_DEF and PICTURE_OUT draw another layout than the placed block.
set layout [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/detail_place/detail_place.def"}]
set image  [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$build_dir/detail_place/layout.png"}]
read_def $layout

# Supply wires would hide the cells. PICTURE_HIDE names other layers to hide.
set hidden [expr {[info exists ::env(PICTURE_HIDE)] ? $::env(PICTURE_HIDE) : "M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8"}]
set options {}
foreach layer $hidden {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 800 {*}$options $image
