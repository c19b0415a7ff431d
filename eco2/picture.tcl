# ----------------------------------------------------------------------------
# picture.tcl  ECO 2's rerouted nets and used spares
# ----------------------------------------------------------------------------

source flow/settings.tcl
foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef]] { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set nets {}
set handle [open $::env(PICTURE_NETS)]
while {[gets $handle name] >= 0} { if {$name ne ""} { lappend nets $name } }
close $handle
source $::env(PICTURE_PATCH)
set spares [lsort -unique [lmap connection $eco_pins { lindex $connection 0 }]]

# The area around every pin of the rerouted nets, 3 um wider on each side
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin] / double($dbu) - 3)}]
        set y0 [expr {min($y0, [$box yMin] / double($dbu) - 3)}]
        set x1 [expr {max($x1, [$box xMax] / double($dbu) + 3)}]
        set y1 [expr {max($y1, [$box yMax] / double($dbu) + 3)}]
    }
}

# Every other net loses its wires in this session only, so that the
# rerouted ones stand out on the cells. Fill and supplies are hidden.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $nets} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set scale 20
set options {}
foreach layer {M8 M9 V7 V8} { lappend options -display_option [list "Layers/$layer" false] }
lappend options -display_option [list "Instances/Physical/Fill cell" false]
lappend options -display_option [list "Nets/Power" false]
lappend options -display_option [list "Nets/Ground" false]
set wires_image [file rootname $::env(PICTURE_OUT)]_wires.png
save_image -area [list $x0 $y0 $x1 $y1] -width [expr {round(($x1 - $x0) * $scale)}] {*}$options $wires_image

# Each used spare gets a white frame half a micron outside it.
set draw {}
foreach name $spares {
    set box [[$block findInst [string map {[ \\[ ] \\]} $name]] getBBox]
    set left   [expr {round(([$box xMin] / double($dbu) - $x0 - 0.5) * $scale)}]
    set right  [expr {round(([$box xMax] / double($dbu) - $x0 + 0.5) * $scale)}]
    set top    [expr {round(($y1 - [$box yMax] / double($dbu) - 0.5) * $scale)}]
    set bottom [expr {round(($y1 - [$box yMin] / double($dbu) + 0.5) * $scale)}]
    lappend draw -draw [format "rectangle %d,%d %d,%d" $left $top $right $bottom]
}
exec convert $wires_image -fill none -stroke white -strokewidth 3 {*}$draw $::env(PICTURE_OUT)
puts "ECO picture: [llength $nets] nets, [llength $spares] cells framed"
