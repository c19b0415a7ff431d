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
set die_x1   $die_width
set die_y1   $die_height

proc bus {name width} {
    set bits {}
    for {set b 0} {$b < $width} {incr b} { lappend bits "$name\[$b\]" }
    return $bits
}

proc place_row {names layer edge centre pitch} {
    set count [llength $names]
    set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {round(($start + $index * $pitch) / 0.048) * 0.048 + 0.012}]
        switch $edge {
            north { set location [list $along $::die_y1] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Lane s carries sample s of both polarizations: bits 16s+15:16s and 16s+79:16s+64.
proc lane_bits {name lane} {
    concat [lrange [bus $name 128] [expr {16 * $lane}] [expr {16 * $lane + 15}]] \
           [lrange [bus $name 128] [expr {16 * $lane + 64}] [expr {16 * $lane + 79}]]
}

# North: resampled samples over their lanes, errors and combiner in the centre
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {$lane < $lane_count / 2} {
        set centre [expr {$core_x0 + ($lane + 1) * $column_width - ($column_width - $sram_width) / 2.0}]
    } else {
        set centre [expr {$core_x0 + $lane * $column_width + ($column_width - $sram_width) / 2.0}]
    }
    place_row [lane_bits smp_out_data $lane] $pin_layer_ns north $centre $ns_pitch
}
set middle [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer $pin_layer_ns -location [list $middle $die_y1] -force_to_die_boundary
set west_group [concat [bus err_in_data 80] err_in_valid]
set east_group [concat rst_n csum_in_valid csum_in_commit [bus csum_in_data 32] psum_out_valid [bus psum_out_data 24] smp_out_valid]
place_row $west_group $pin_layer_ns north [expr {$middle - (2 + [llength $west_group] / 2.0) * $ns_pitch}] $ns_pitch
place_row $east_group $pin_layer_ns north [expr {$middle + (2 + [llength $east_group] / 2.0) * $ns_pitch}] $ns_pitch

# South: samples in under their lanes, ring and scan in the centre
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set centre [expr {$core_x0 + ($lane + 0.5) * $column_width}]
    place_row [lane_bits smp_in_data $lane] $pin_layer_ns south $centre $ns_pitch
}
set south_group [list smp_in_valid ring_clk ring_rst_n ring_in ring_shift ring_update ring_capture ring_out scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend south_group "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $south_group $pin_layer_ns south $middle $ns_pitch

# East and west: in the southern half, each input level with the neighbor's
# output that drives it, so that slices abut.
set edge_file [open flow/edge_pins.csv w]
puts $edge_file "# Generated by flow/floorplan.tcl and committed with it: east and west pins by height."
puts $edge_file "slot,y_um,layer,west,east"
set slot 0
set y0 [expr {$core_y0 + 2.0}]
for {set b 0} {$b < 96} {incr b} {
    foreach {west east} [list "west_in_data\[$b\]" "east_out_data\[$b\]" "west_out_data\[$b\]" "east_in_data\[$b\]"] {
        set y [expr {round(($y0 + $slot * $ew_pitch) / 0.048) * 0.048 + 0.012}]
        place_pin -pin_name $west -layer $pin_layer_ew -location [list 0 $y] -force_to_die_boundary
        place_pin -pin_name $east -layer $pin_layer_ew -location [list $die_x1 $y] -force_to_die_boundary
        puts $edge_file [format "%d,%.3f,%s,%s,%s" $slot $y $pin_layer_ew $west $east]
        incr slot
    }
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
