# ----------------------------------------------------------------------------
# handoff.tcl  Abstract, timing views and their read-back checks
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads
set step     $::env(HANDOFF_STEP)
set handoff  [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set final_db $build_dir/finish/finish.odb
set clock_ports {clk ring_clk}
file mkdir $handoff

# ============================================================================
# Abstract
# ============================================================================

# The clock ports are marked as clocks for the top, in this session only.
if {$step eq "abstract"} {
    read_libraries
    read_db $final_db
    foreach name $clock_ports { [[ord::get_db_block] findBTerm $name] setSigType CLOCK }
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    exit
}

# ============================================================================
# Timing view of one corner
# ============================================================================

# One corner a session, since with several loaded every view takes the slow
# clock-to-output. The SDC is read after the parasitics, because the port
# budgets take their reference pin from the extracted clock arrivals.
if {$step eq "model"} {
    set corner  [string tolower $::env(HANDOFF_CORNER)]
    set process [string toupper $::env(HANDOFF_CORNER)]
    read_libraries [dict create $corner $process]
    read_db $final_db
    read_spef -corner $corner $handoff/${design}_$corner.spef

    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    check_setup -verbose

    set reports $handoff/work
    file mkdir $reports
    report_checks -corner $corner -path_delay max -digits 1 > $reports/${corner}_setup.rpt
    report_checks -corner $corner -path_delay min -digits 1 > $reports/${corner}_hold.rpt

    # The SRAM has one typical view at every corner, so its paths are estimates.
    set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
    set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
    report_checks -corner $corner -to $sram_inputs -path_delay max -format end -digits 1 > $reports/${corner}_sram.rpt
    report_checks -corner $corner -to $sram_inputs -path_delay min -format end -digits 1 >> $reports/${corner}_sram.rpt
    report_checks -corner $corner -from $srams -path_delay max -format end -digits 1 >> $reports/${corner}_sram.rpt
    report_checks -corner $corner -from $srams -path_delay min -format end -digits 1 >> $reports/${corner}_sram.rpt
    write_timing_model -corner $corner -library_name ${design}_$corner $handoff/${design}_$corner.lib

    # Mean arrival at the registers, from which every port budget counts.
    # The model carries only the earliest and latest arrival, without derates.
    set handle [open $handoff/${design}_${corner}_clocks.csv w]
    puts $handle "# Written by flow/handoff.tcl with ${design}_$corner.lib: rising-edge arrival in ps at the\n# registers from an ideal edge at the clock pin, OCV derates included; SRAMs and clock gates left out."
    puts $handle "clock,registers,early_ps,mean_ps,late_ps"
    foreach clock $clock_ports {
        set early {}
        set late {}
        foreach pin [get_pins -quiet [all_registers -rise_clock $clock -edge_triggered -clock_pins]] {
            set ref [get_property [$pin instance] ref_name]
            if {$ref eq $sram_master || [string match ICG* $ref]} continue
            set times [pin_latency $pin $corner]
            if {![llength $times]} { error "no arrival of $clock at [get_full_name $pin]" }
            lappend early [lindex $times 0]
            lappend late [lindex $times 1]
        }
        if {![llength $early]} { error "no register on $clock" }
        set count [llength $early]
        set early [expr {[tcl::mathop::+ {*}$early] / $count}]
        set late  [expr {[tcl::mathop::+ {*}$late] / $count}]
        puts $handle [format "%s,%d,%.2f,%.2f,%.2f" $clock $count $early [expr {($early + $late) / 2}] $late]
    }
    close $handle
    exit
}

# ============================================================================
# Read-back checks
# ============================================================================

set failures {}
proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} { lappend ::failures $message }
}

proc finish_check {what} {
    foreach message $::failures { puts "HANDOFF FAIL  $message" }
    if {[llength $::failures]} {
        puts "HANDOFF FAIL: $what, [llength $::failures] failures"
        exit 1
    }
    puts "HANDOFF PASS: $what"
    exit
}

# Block views: the abstract and both timing views in a fresh session
if {$step eq "check_views"} {
    read_lef $tech_lef
    read_lef $handoff/$design.lef
    set libraries {}
    define_corners ss ff
    foreach corner {ss ff} {
        read_liberty -corner $corner $handoff/${design}_$corner.lib
        lappend libraries ${design}_$corner
    }

    set master [[ord::get_db] findMaster $design]
    expect {$master ne "NULL"} "$design.lef holds no macro $design"
    if {$master eq "NULL"} { finish_check "block views" }
    expect {[$master getType] eq "BLOCK"} "$design is of class [$master getType], not BLOCK"

    set lef_pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies [$mterm getName] [$mterm getSigType]
        } else {
            dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    expect {[dict size $lef_pins] > 0} "$design.lef has no signal pins"
    expect {$supplies eq {VDD POWER VSS GROUND}} "supply pins are {$supplies}, not VDD and VSS"

    # Every Liberty pin by name and direction against the LEF
    foreach library $libraries {
        set cells [get_lib_cells -quiet $library/$design]
        expect {[llength $cells] == 1} "$library has no cell $design"
        if {![llength $cells]} continue
        set lib_pins {}
        foreach pin [get_lib_pins -of_objects $cells] {
            dict set lib_pins [get_name $pin] [get_property $pin direction]
        }
        set only_lib [lmap name [dict keys $lib_pins] { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
        set only_lef [lmap name [dict keys $lef_pins] { expr {[dict exists $lib_pins $name] ? [continue] : $name} }]
        expect {![llength $only_lib]} "$library pins missing from the LEF: [lrange $only_lib 0 7]"
        expect {![llength $only_lef]} "LEF pins missing from $library: [lrange $only_lef 0 7]"
        dict for {name direction} $lib_pins {
            if {[dict exists $lef_pins $name] && [dict get $lef_pins $name] ne $direction} {
                lappend ::failures "$name is $direction in $library, [dict get $lef_pins $name] in the LEF"
            }
        }
        foreach clock $clock_ports {
            set pin [get_lib_pins -quiet $library/$design/$clock]
            expect {[llength $pin] && [get_property $pin is_clock]} "$clock is no clock pin in $library"
        }
    }

    # Signal pins on the die edge, on the layer of their side
    set width  [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    set pin_boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    expect {$layer in {M8 M9}} "[$mterm getName] has a shape on $layer"
                }
            }
            continue
        }
        set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
        set name [$mterm getName]
        expect {[llength $boxes] == 1} "$name has [llength $boxes] shapes"
        if {[llength $boxes] != 1} continue
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        set x0 [expr {[$box xMin] / 1000.0}]
        set y0 [expr {[$box yMin] / 1000.0}]
        set x1 [expr {[$box xMax] / 1000.0}]
        set y1 [expr {[$box yMax] / 1000.0}]
        if {$x0 == 0 || $x1 == $width} {
            set side [expr {$x0 == 0 ? "west" : "east"}]
            expect {$layer eq $pin_layer_ew} "$name on the $side edge is on $layer"
        } elseif {$y0 == 0 || $y1 == $height} {
            set side [expr {$y0 == 0 ? "south" : "north"}]
            expect {$layer eq $pin_layer_ns} "$name on the $side edge is on $layer"
        } else {
            lappend ::failures "$name lies off the die edge"
            continue
        }
        dict set pin_boxes $name [list $side $layer [expr {($y0 + $y1) / 2}]]
    }

    # East and west pins exactly in the order the edge list gives
    set listed 0
    set handle [open $handoff/${design}_edge_pins.csv]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string match #* $line] || [string match slot,* $line]} continue
        lassign [split $line ,] slot y layer west east
        foreach side {west east} name [list $west $east] {
            incr listed
            if {![dict exists $pin_boxes $name]} {
                lappend ::failures "edge pin $name of slot $slot is not in the LEF"
                continue
            }
            lassign [dict get $pin_boxes $name] pin_side pin_layer pin_y
            expect {$pin_side eq $side && $pin_layer eq $layer && abs($pin_y - $y) < 0.0005} \
                "$name is on the $pin_side edge at $pin_y um on $pin_layer, listed $side at $y on $layer"
        }
    }
    close $handle
    set edge_pins [llength [lmap {name box} $pin_boxes { expr {[lindex $box 0] in {east west} ? $name : [continue]} }]]
    expect {$listed == $edge_pins} "$edge_pins pins on the east and west edges, $listed listed"

    puts [format "%d signal pins, %d supply pins, %d edge pins listed, die %.3f x %.3f um" \
        [dict size $lef_pins] [dict size $supplies] $listed $width $height]
    finish_check "block views"
}

# Netlist and parasitics on the cell views, with one of the SDC copies
if {$step eq "check_netlist"} {
    # The SRAM's one view serves both corners, and the taps have no timing
    # view, so the two warnings that follow from that are held back. The
    # masters are checked for views below.
    suppress_message STA 1140
    suppress_message ORD 2011
    read_libraries {ss SS ff FF}
    read_verilog $handoff/$design.v
    link_design $design
    foreach corner {ss ff} { read_spef -corner $corner $handoff/${design}_$corner.spef }
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]

    set masters {}
    foreach cell [get_cells *] { dict incr masters [get_property $cell ref_name] }
    dict for {master count} $masters {
        if {[string match FILLER* $master]} {
            lappend ::failures "the netlist holds $count fillers $master"
        } elseif {$master ne $tap_master && ![llength [get_lib_cells -quiet */$master]]} {
            lappend ::failures "$master has no timing view"
        }
    }
    set ports [lsort [lmap port [get_ports *] { get_name $port }]]
    set handle [open $handoff/$design.lef]
    set lef_pins [lsort [lmap {match name} [regexp -all -inline -line {^  PIN (\S+)$} [read $handle]] { expr {$name in {VDD VSS} ? [continue] : $name} }]]
    close $handle
    expect {$ports eq $lef_pins} "netlist ports ([llength $ports]) differ from the LEF pins ([llength $lef_pins])"
    puts [format "%d ports, %d cells, with %s setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
        [llength $ports] [llength [get_cells *]] [file tail $::env(HANDOFF_SDC)] \
        [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
    finish_check "netlist, parasitics and [file tail $::env(HANDOFF_SDC)]"
}

error "HANDOFF_STEP must be abstract, model, check_views or check_netlist, not $step"
