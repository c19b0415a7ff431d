# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, SRAM row, taps and pins
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads
read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}

# ============================================================================
# Outline and rows
# ============================================================================

set margin_x [expr {($die_width - $core_width) / 2.0}]
set margin_y [expr {($die_height - $core_height) / 2.0}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ============================================================================
# SRAM row
# ============================================================================

# SRAM k stands at the top of lane column k. The pins are on the left edge:
# lanes 0 and 1 get MY at the west side of their column and lanes 2 and 3 R0
# at the east side, so every pin edge faces its lane and the north centre
# stays free for the detector and the recursion.
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]
if {[llength $srams] != $lane_count} {
    error "expected $lane_count instances of $sram_master, found [llength $srams]"
}
set column_width [expr {$core_width / $lane_count}]
set sram_master_db [$db findMaster $sram_master]
set sram_width  [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]

# Flush with the top of the core, with the pins on M4 tracks (0.048 um grid).
set sram_y [expr {floor(($core_y1 - $sram_height) / 0.048 + 1e-6) * 0.048}]

foreach inst $srams {
    if {![regexp {u_sram(\d+)} [$inst getName] -> lane]} {
        error "no lane number in SRAM name [$inst getName]"
    }
    if {$lane < $lane_count / 2} {
        set orientation MY
        set x [expr {$core_x0 + $lane * $column_width}]
        set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
    } else {
        set orientation R0
        set x [expr {$core_x0 + ($lane + 1) * $column_width - $sram_width}]
        set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    set halo [expr {round($sram_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# ============================================================================
# Taps
# ============================================================================

tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance $tap_distance \
    -halo_width_x $sram_halo -halo_width_y $sram_halo \
    -row_min_width $min_row_width

# ============================================================================
# Pins
# ============================================================================

set ns_pitch [expr {$pin_tracks * 0.048}]
set ew_pitch [expr {$pin_tracks * 0.048}]

proc bus {name width} {
    set bits {}
    for {set b 0} {$b < $width} {incr b} { lappend bits "$name\[$b\]" }
    return $bits
}

# Places along the edge, on the track grid
proc row_places {names centre pitch} {
    set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    set places {}
    set index 0
    foreach name $names {
        lappend places $name [expr {round(($start + $index * $pitch) / 0.048) * 0.048 + 0.012}]
        incr index
    }
    return $places
}

# Lane s carries sample s of both polarizations: bits 16s+15:16s and 16s+79:16s+64.
proc lane_bits {name lane} {
    concat [lrange [bus $name 128] [expr {16 * $lane}] [expr {16 * $lane + 15}]] \
           [lrange [bus $name 128] [expr {16 * $lane + 64}] [expr {16 * $lane + 79}]]
}

# North and south pin places of an outline, by row. North: resampled
# samples over their lanes, errors and combiner beside clk in the centre.
# South: samples in under their lanes, ring and scan in the centre.
proc edge_rows {die_width core_x0 core_y0 core_width} {
    set column_width [expr {$core_width / $::lane_count}]
    set rows {}
    for {set lane 0} {$lane < $::lane_count} {incr lane} {
        if {$lane < $::lane_count / 2} {
            set centre [expr {$core_x0 + ($lane + 1) * $column_width - ($column_width - $::sram_width) / 2.0}]
        } else {
            set centre [expr {$core_x0 + $lane * $column_width + ($column_width - $::sram_width) / 2.0}]
        }
        dict set rows north_lane$lane [row_places [lane_bits smp_out_data $lane] $centre $::ns_pitch]
    }
    set middle [expr {$die_width / 2.0}]
    dict set rows north_clk [list clk $middle]
    set west_group [concat [bus err_in_data 80] err_in_valid]
    set east_group [concat rst_n csum_in_valid csum_in_commit [bus csum_in_data 32] psum_out_valid [bus psum_out_data 24] smp_out_valid]
    dict set rows north_west [row_places $west_group [expr {$middle - (2 + [llength $west_group] / 2.0) * $::ns_pitch}] $::ns_pitch]
    dict set rows north_east [row_places $east_group [expr {$middle + (2 + [llength $east_group] / 2.0) * $::ns_pitch}] $::ns_pitch]

    for {set lane 0} {$lane < $::lane_count} {incr lane} {
        set centre [expr {$core_x0 + ($lane + 0.5) * $column_width}]
        dict set rows south_lane$lane [row_places [lane_bits smp_in_data $lane] $centre $::ns_pitch]
    }
    set south_group [list smp_in_valid ring_clk ring_rst_n ring_in ring_shift ring_update ring_capture ring_out scan_en]
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        lappend south_group "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    dict set rows south_centre [row_places $south_group $middle $::ns_pitch]

    # East and west: in the southern half, each input level with the
    # neighbor's output that drives it, so that slices abut.
    set west {}
    set east {}
    set slot 0
    set y0 [expr {$core_y0 + 2.0}]
    for {set b 0} {$b < 96} {incr b} {
        foreach {west_pin east_pin} [list "west_in_data\[$b\]" "east_out_data\[$b\]" "west_out_data\[$b\]" "east_in_data\[$b\]"] {
            set y [expr {round(($y0 + $slot * $::ew_pitch) / 0.048) * 0.048 + 0.012}]
            lappend west $west_pin $y
            lappend east $east_pin $y
            incr slot
        }
    }
    dict set rows west_side $west
    dict set rows east_side $east
    return $rows
}

set rows [edge_rows $die_width $core_x0 $core_y0 $core_width]

# A derivative outline keeps the base's pin order. Its north centre block,
# from the lane 1 row to the lane 2 row, is the base's block moved by whole
# tracks, since with the formulas alone the lane 2 row would land on the
# combiner group.
set north_block {north_lane1 north_west north_clk north_east north_lane2}
if {[info exists base_outline]} {
    lassign $base_outline base_die_width base_core_x0 base_core_y0 base_core_width
    set base_rows [edge_rows $base_die_width $base_core_x0 $base_core_y0 $base_core_width]
    set shift [expr {-$north_block_shift_tracks * 0.048}]
    foreach row $north_block {
        dict set rows $row [concat {*}[lmap {name along} [dict get $base_rows $row] { list $name [expr {$along + $shift}] }]]
    }
} else {
    set base_rows $rows
}

# Order along each edge against the base's, before anything is placed
proc edge_order {rows edge} {
    set places {}
    dict for {row pins} $rows {
        if {[string match $edge* $row]} { lappend places {*}$pins }
    }
    lmap {name along} [lsort -real -stride 2 -index 1 $places] { set name }
}
foreach edge {north south west east} {
    if {[edge_order $rows $edge] ne [edge_order $base_rows $edge]} {
        error "the $edge pins are not in the base's order"
    }
    set order [edge_order $rows $edge]
    if {[llength [lsort -unique $order]] != [llength $order]} { error "a $edge pin is placed twice" }
}

set die_x1 $die_width
set die_y1 $die_height
dict for {row pins} $rows {
    foreach {name along} $pins {
        switch -glob $row {
            north* { place_pin -pin_name $name -layer $pin_layer_ns -location [list $along $die_y1] -force_to_die_boundary }
            south* { place_pin -pin_name $name -layer $pin_layer_ns -location [list $along 0] -force_to_die_boundary }
            west*  { place_pin -pin_name $name -layer $pin_layer_ew -location [list 0 $along] -force_to_die_boundary }
            east*  { place_pin -pin_name $name -layer $pin_layer_ew -location [list $die_x1 $along] -force_to_die_boundary }
        }
    }
}

# The side pins by height, for the top
if {![info exists edge_pins_file]} { set edge_pins_file flow/edge_pins.csv }
set edge_file [open $edge_pins_file w]
puts $edge_file "# Generated by flow/floorplan.tcl and committed with it: east and west pins by height."
puts $edge_file "slot,y_um,layer,west,east"
set slot 0
foreach {west y} [dict get $rows west_side] {east -} [dict get $rows east_side] {
    puts $edge_file [format "%d,%.3f,%s,%s,%s" $slot $y $pin_layer_ew $west $east]
    incr slot
}
close $edge_file
if {$y > $die_height / 2.0} { error "edge pins reach above the middle of the east and west edges" }

# ============================================================================
# Reports and save
# ============================================================================

# Flops other than synchronizer stages become their scan twins, and every
# port but the clocks gets a buffer, before placement.
set buffer_area [master_area [$db findMaster $port_buffer]]
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni {clk ring_clk}} { incr port_count }
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twins $name] && ![regexp $sync_pattern [$inst getName]]} {
        set master [$db findMaster [dict get $scan_twins $name]]
    }
    set placed_area [expr {$placed_area + [master_area $master]}]
}
set utilization [expr {($placed_area + $port_count * $buffer_area) / ($core_width * $core_height)}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, start utilization %.2f%%" \
          $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]

save_stage floorplan
report_cells $build_dir/floorplan/cells.rpt
