# ----------------------------------------------------------------------------
# eco2.tcl  Bit 51 cones on the spares of the routed base
# ----------------------------------------------------------------------------

source flow/settings.tcl
set ::clock_tree_built 1
set_thread_count $threads
set step      $::env(ECO2_STEP)
set eco_dir   $::env(ECO2_DIR)
set start_dir $::env(ECO2_START)
set work      $eco_dir/eco
file mkdir $work

# odb keeps the brackets of a hierarchical name escaped, but not those of a
# port's bus bit.
proc layout_name {name} { string map {[ \\[ ] \\]} $name }

proc read_lefs {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs [list $::sram_lef]] { read_lef $lef }
}

# Setup at the slow corner and hold at the fast one of every path through
# an output of a connected spare, worst first, by endpoint
proc report_new_paths {file} {
    source $::eco_dir/map/patch.tcl
    set outputs {}
    foreach connection $eco_pins {
        lassign $connection name pin
        set direction [get_property [get_pins [layout_name $name]/$pin] direction]
        if {$direction eq "output"} { lappend outputs [get_pins [layout_name $name]/$pin] }
    }
    set handle [open $file w]
    puts $handle [format "%-8s %-6s %9s  %s" check corner "slack ps" endpoint]
    foreach {check corner} {max slow min fast} {
        foreach path [find_timing_paths -path_delay $check -corner $corner -through $outputs -group_path_count 20 -endpoint_path_count 1] {
            puts $handle [format "%-8s %-6s %9.1f  %s" [expr {$check eq "max" ? "setup" : "hold"}] $corner \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $handle
    foreach {check corner} {max slow min fast} {
        report_checks -path_delay $check -corner $corner -through $outputs -format full_clock_expanded -digits 1 >> $file
    }
}

proc read_touched {} {
    set touched [dict create]
    set handle [open $::work/nets.txt]
    while {[gets $handle name] >= 0} { if {$name ne ""} { dict set touched $name 1 } }
    close $handle
    return $touched
}

# ============================================================================
# Connections
# ============================================================================

# The spares and the changed register take the mapped nets. Spare gates and
# tie nets are dont_touch in the base, which also bars new connections, so
# the flag is lifted for the edit and set again.
if {$step eq "connect"} {
    read_libraries
    read_db $start_dir/finish/finish.odb
    set block [ord::get_db_block]
    source $eco_dir/map/patch.tcl

    set touched [dict create]
    foreach connection $eco_pins {
        lassign $connection inst_name pin net_name
        set inst [$block findInst [layout_name $inst_name]]
        if {$inst eq "NULL"} { error "ECO: no instance $inst_name in the base" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "ECO: $inst_name has no pin $pin" }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match eco2_* $net_name]} { error "ECO: no net $net_name in the base" }
            set net [odb::dbNet_create $block $net_name]
        }
        set old [$iterm getNet]
        set objects [list $inst $net]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            lappend objects $old
        }
        dict set touched $net_name 1
        set held [lmap object $objects { $object isDoNotTouch }]
        foreach object $objects { $object setDoNotTouch 0 }
        $iterm disconnect
        $iterm connect $net
        foreach object $objects flag $held { $object setDoNotTouch $flag }
    }

    # Every touched net loses its wires, and a net left with only its
    # driver (the old tie of a changed register's data pin) keeps no wire.
    set handle [open $work/nets.txt w]
    foreach name [lsort [dict keys $touched]] {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts $handle $name
    }
    close $handle
    puts "ECO: [llength $eco_pins] pins moved, [dict size $touched] nets to route"
    write_def $work/connected.def
    exit
}

# ============================================================================
# Routing of the touched nets in a scratch session
# ============================================================================

# Every other net becomes special wiring with its shapes as they stand, so
# that the router can neither move nor rip it up. The touched nets are
# routed on the fewest layers from M2 up that give no violation, and only
# their wiring leaves this session.
if {$step eq "route"} {
    read_lefs
    read_def $work/connected.def
    set block [ord::get_db_block]
    set touched [read_touched]

    set shapes [odb::new_dbWireShapeItr]
    set shape  [odb::new_dbShape]
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        odb::dbWireShapeItr_begin $shapes $wire
        while {[odb::dbWireShapeItr_next $shapes $shape]} {
            if {[odb::dbShape_isVia $shape]} {
                lassign [odb::dbShape_getViaXY $shape] x y
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [odb::dbShape_getBox $shape]
                odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    puts "ECO: $held nets held as special wiring"

    set bottom [lindex $signal_layers 0]
    set layers [lmap layer [[ord::get_db_tech] getLayers] {
        expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
    }]
    set first [lsearch $layers $bottom]
    set last  [lsearch $layers [lindex $signal_layers 1]]
    set routed ""
    for {set top [expr {$first + 1}]} {$top <= $last} {incr top} {
        set top_layer [lindex $layers $top]
        set_routing_layers -signal $bottom-$top_layer -clock $bottom-$top_layer
        global_route -allow_congestion -verbose
        detailed_route -output_drc $work/drc_$top_layer.rpt -bottom_routing_layer $bottom -top_routing_layer $top_layer \
            -droute_end_iter 64 -verbose 1
        set open 0
        foreach name [dict keys $touched] {
            set net [$block findNet $name]
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr open }
        }
        set violations [expr {[file size $work/drc_$top_layer.rpt] > 0}]
        puts "ECO: M2 to $top_layer, [expr {$violations ? "violations" : "no violation"}], $open nets without wires"
        if {!$violations && !$open} {
            set routed $top_layer
            break
        }
        foreach name [dict keys $touched] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    if {$routed eq ""} { error "ECO: the touched nets do not route clean on $bottom to [lindex $signal_layers 1]" }
    set handle [open $work/layers.txt w]
    puts $handle "$bottom $routed"
    close $handle
    write_def $work/routed.def
    exit
}

# ============================================================================
# Database of the patched layout
# ============================================================================

# The base DEF with the touched nets' new wiring, read back into a database
# where the finish stage takes it, with timing of the new paths.
if {$step eq "database"} {
    read_libraries $timing_corners
    read_def $work/spliced.def
    read_constraints 1

    # The supply rules of the power grid stage live in the database, not in
    # the DEF.
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    save_stage eco

    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    report_new_paths $work/new_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/limits.rpt
    exit
}

# ============================================================================
# New paths on the sign-off parasitics
# ============================================================================

if {$step eq "paths"} {
    read_libraries $timing_corners
    read_db $eco_dir/finish/finish.odb
    dict for {corner process} $timing_corners { read_spef -corner $corner $::env(ECO2_SPEF_DIR)/$process.spef }
    read_constraints 1
    report_new_paths $work/new_paths_signoff.rpt
    exit
}

error "ECO: unknown step $step"
