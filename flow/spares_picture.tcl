# ----------------------------------------------------------------------------
# spares_picture.tcl  Picture of a layout with its spare groups marked
# ----------------------------------------------------------------------------

source flow/settings.tcl
foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef]] { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The die is drawn at 10 pixels a micron, so that the marks can be put on
# the picture by position. Supply and signal wires would hide the cells.
set scale 10
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
set cells_image [file rootname $::env(PICTURE_OUT)]_cells.png
save_image -area [list 0 0 $die_width $die_height] -width [expr {round($die_width * $scale)}] {*}$options $cells_image

# ============================================================================
# Marks
# ============================================================================

# Each group gets a frame a micron outside its cells: red for groups on
# clk, blue for groups on ring_clk.
set boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d\d)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] x0 y0 x1 y1
        set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $group $bounds
}

# Port at the root of a clock net, through the tree's buffers
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set draw {}
dict for {group bounds} $boxes {
    set clock [clock_port [[[$block findInst ${group}_flop_0] findITerm CLK] getNet]]
    set colour [expr {$clock eq "ring_clk" ? "#20a0ff" : "#ff2020"}]
    lassign [lmap value $bounds { expr {$value * $scale / double($dbu)} }] x0 y0 x1 y1
    set top    [expr {round(($die_height - 1) * $scale - $y1)}]
    set bottom [expr {round(($die_height + 1) * $scale - $y0)}]
    lappend draw -stroke $colour -draw [format "rectangle %d,%d %d,%d" \
        [expr {round($x0 - $scale)}] $top [expr {round($x1 + $scale)}] $bottom]
}
exec convert $cells_image -fill none -strokewidth 4 {*}$draw $::env(PICTURE_OUT)
puts "Spare picture: [dict size $boxes] groups marked"
