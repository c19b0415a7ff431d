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

# The cells are drawn without wires, darkened, and the rerouted nets are
# drawn over them in lines three pixels wide: M2 red, M3 green, M4 blue,
# vias white. Fill and the cells' own M1 are hidden.
set scale 20
set options {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 M8 M9 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
set cells_image [file rootname $::env(PICTURE_OUT)]_cells.png
save_image -area [list $x0 $y0 $x1 $y1] -width [expr {round(($x1 - $x0) * $scale)}] {*}$options $cells_image

proc pixel_x {value} { expr {round(($value / double($::dbu) - $::x0) * $::scale)} }
proc pixel_y {value} { expr {round(($::y1 - $value / double($::dbu)) * $::scale)} }

# Wiring of the rerouted nets, read from the DEF's routing statements
set wanted [dict create]
foreach name $nets { dict set wanted [string map {[ \\[ ] \\]} $name] 1 }
set routes {}
set handle [open $::env(PICTURE_DEF)]
set inside 0
set current ""
while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} { set inside 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {!$inside} continue
    if {[regexp {^\s*- (\S+)} $line -> name]} { set current $name }
    if {[dict exists $wanted $current]} { append routes " " $line }
}
close $handle

set colours {M2 "#ff3030" M3 "#30ff30" M4 "#4080ff"}
set draw {}
foreach piece [regexp -all -inline {(?:ROUTED|NEW) M\d+ (?:\( [-0-9* ]+\) ?)+(?:VIA\w+)?} $routes] {
    regexp {(?:ROUTED|NEW) (M\d+)} $piece -> layer
    set points {}
    set x ""
    set y ""
    foreach {-> px py} [regexp -all -inline {\( ([-0-9*]+) ([-0-9*]+)(?: [-0-9]+)? \)} $piece] {
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        lappend points $x $y
    }
    if {[regexp {VIA\w+$} $piece]} {
        lassign [lrange $points end-1 end] x y
        lappend draw -stroke white -fill white -draw [format "circle %d,%d %d,%d" \
            [pixel_x $x] [pixel_y $y] [expr {[pixel_x $x] + 2}] [pixel_y $y]]
    }
    if {[llength $points] >= 4} {
        set colour [expr {[dict exists $colours $layer] ? [dict get $colours $layer] : "yellow"}]
        lappend draw -stroke $colour -fill none -draw [format "line %d,%d %d,%d" \
            [pixel_x [lindex $points 0]] [pixel_y [lindex $points 1]] [pixel_x [lindex $points 2]] [pixel_y [lindex $points 3]]]
    }
}

# Each connected cell gets a white frame half a micron outside it.
foreach name $spares {
    set box [[$block findInst [string map {[ \\[ ] \\]} $name]] getBBox]
    lappend draw -stroke white -fill none -draw [format "rectangle %d,%d %d,%d" \
        [expr {[pixel_x [$box xMin]] - $scale / 2}] [expr {[pixel_y [$box yMax]] - $scale / 2}] \
        [expr {[pixel_x [$box xMax]] + $scale / 2}] [expr {[pixel_y [$box yMin]] + $scale / 2}]]
}
exec convert $cells_image -modulate 45 -strokewidth 3 {*}$draw $::env(PICTURE_OUT)
puts "ECO picture: [llength $nets] nets, [llength $spares] cells framed"
