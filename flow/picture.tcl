# ----------------------------------------------------------------------------
# picture.tcl  Picture of the placed block
# ----------------------------------------------------------------------------

source flow/settings.tcl
foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef]] { read_lef $lef }
read_def $build_dir/detail_place/detail_place.def

# Supply wires would hide the cells.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 800 {*}$options $build_dir/detail_place/layout.png
