# ----------------------------------------------------------------------------
# spares.tcl  Spare cell groups placed after global placement
# ----------------------------------------------------------------------------

# Sourced by flow/scan_stitch.tcl, where a level names it, so that the
# spare flops are stitched with the other flops.

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDefUnits]
set spare_core  [$spare_block getCoreArea]
set spare_row   [expr {round($row_height * $spare_dbu)}]
set spare_site  [expr {round($site_width * $spare_dbu)}]

proc microns {value} { expr {$value / double($::spare_dbu)} }

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Registers and keep-outs
# ============================================================================

# SRAMs with their halos, which the placement blockages cover
set keepouts {}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Global placement leaves some registers over a keep-out, and legalization
# moves them to its edge, so they are counted at the nearest edge in the core.
proc legal_position {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set best ""
        foreach edge [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $edge ex ey
            if {$ex <= [$::spare_core xMin] || $ex >= [$::spare_core xMax] || $ey <= [$::spare_core yMin] || $ey >= [$::spare_core yMax]} continue
            if {$best eq "" || abs($ex - $x) + abs($ey - $y) < abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} { set best $edge }
        }
        return $best
    }
    list $x $y
}

set registers {}
foreach inst [$spare_block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    lappend registers [list [$inst getName] {*}[legal_position {*}[inst_centre $inst]]]
}

# ============================================================================
# Group footprint
# ============================================================================

# Cells of a group, in the order they are named and laid out
set spare_members {}
foreach {kind master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
        lappend spare_members [list "${kind}_$index" [[ord::get_db] findMaster $master]]
    }
}
lappend spare_members [list tie [[ord::get_db] findMaster $spare_tie]]
foreach member $spare_members {
    if {[lindex $member 1] eq "NULL"} { error "spare cell [lindex $member 0] has no master in the libraries" }
}

# The cells fill two rows, each cell going to the shorter row.
set row_lengths {0 0}
set offsets {}
foreach member $spare_members {
    set row [expr {[lindex $row_lengths 0] <= [lindex $row_lengths 1] ? 0 : 1}]
    dict set offsets [lindex $member 0] [list [lindex $row_lengths $row] $row]
    lset row_lengths $row [expr {[lindex $row_lengths $row] + [[lindex $member 1] getWidth]}]
}
set footprint_width  [tcl::mathfunc::max {*}$row_lengths]
set footprint_height [expr {2 * $spare_row}]

# ============================================================================
# Group centres
# ============================================================================

# A centre on a keep-out moves to the nearest side of it that lies in the
# core, clear by half a footprint and a row.
proc clear_of_keepouts {x y} {
    set core $::spare_core
    set dx [expr {$::footprint_width / 2 + $::spare_row}]
    set dy [expr {$::footprint_height / 2 + $::spare_row}]
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 - $dx || $x >= $x1 + $dx || $y <= $y0 - $dy || $y >= $y1 + $dy} continue
        set sides {}
        if {$x0 - $dx > [$core xMin] + $dx} { lappend sides [list [expr {$x0 - $dx}] $y] }
        if {$x1 + $dx < [$core xMax] - $dx} { lappend sides [list [expr {$x1 + $dx}] $y] }
        if {$y0 - $dy > [$core yMin] + $dy} { lappend sides [list $x [expr {$y0 - $dy}]] }
        if {$y1 + $dy < [$core yMax] - $dy} { lappend sides [list $x [expr {$y1 + $dy}]] }
        set best [lindex $sides 0]
        foreach side $sides {
            if {abs([lindex $side 0] - $x) + abs([lindex $side 1] - $y) < abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} {
                set best $side
            }
        }
        return [clear_of_keepouts {*}$best]
    }
    list $x $y
}

# Groups that would touch an earlier one step north and south, a footprint
# and a row at a time, until they stand clear.
proc clear_of_groups {x y} {
    set step [expr {$::footprint_height + $::spare_row}]
    foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
        set sy [expr {$y + $shift * $step}]
        set free 1
        foreach group $::spare_groups {
            lassign $group name gx gy
            if {abs($gx - $x) < $::footprint_width + $::spare_row && abs($gy - $sy) < $step} { set free 0; break }
        }
        if {$free && [clear_of_keepouts $x $sy] eq [list $x $sy]} { return [list $x $sy] }
    }
    error "no room for a spare group near [microns $x] [microns $y] um"
}

# Each group is {name x y kind clock}, numbered from 1: the grid from
# south-west to north-east, then one beside each cluster.
set spare_groups {}
proc add_group {x y kind clock} {
    lassign [clear_of_groups {*}[clear_of_keepouts $x $y]] x y
    set name [format "spare_g%02d" [expr {[llength $::spare_groups] + 1}]]
    lappend ::spare_groups [list $name $x $y $kind $clock]
}

set core_width  [expr {[$spare_core xMax] - [$spare_core xMin]}]
set core_height [expr {[$spare_core yMax] - [$spare_core yMin]}]
for {set row 0} {$row < $spare_grid_rows} {incr row} {
    for {set column 0} {$column < $spare_grid_columns} {incr column} {
        add_group [expr {[$spare_core xMin] + ($column + 0.5) * $core_width / $spare_grid_columns}] \
                  [expr {[$spare_core yMin] + ($row + 0.5) * $core_height / $spare_grid_rows}] grid clk
    }
}

foreach {cluster clock pattern} $spare_clusters {
    set xs {}
    set ys {}
    foreach register $registers {
        lassign $register name x y
        if {[regexp $pattern $name]} { lappend xs $x; lappend ys $y }
    }
    if {![llength $xs]} { error "spare cluster $cluster matches no register" }
    add_group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $cluster $clock
}

# ============================================================================
# Cells
# ============================================================================

# Scan enable of the other scan flops
set enables [dict create]
foreach inst [$spare_block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict incr enables [[$pin getNet] getName]
}
if {[dict size $enables] != 1} { error "scan flops share no single scan enable net: [dict keys $enables]" }
set scan_enable [$spare_block findNet [lindex [dict keys $enables] 0]]

# Inputs go to the group's tie net and outputs stay open. Flops take their
# data from the tie, SE from the scan enable and CLK from the clock port's
# own net, and are left free so that the tree builder and repair may treat
# them as any other flop.
foreach group $spare_groups {
    lassign $group name x y kind clock
    set left   [expr {$x - $footprint_width / 2}]
    set left   [expr {[$spare_core xMin] + round(double($left - [$spare_core xMin]) / $spare_site) * $spare_site}]
    set bottom [expr {[$spare_core yMin] + round(double($y - $spare_row - [$spare_core yMin]) / $spare_row) * $spare_row}]
    set clock_net [[$spare_block findBTerm $clock] getNet]

    set tie_net [odb::dbNet_create $spare_block "${name}_tie_lo"]
    foreach member $spare_members {
        lassign $member part master
        set inst [odb::dbInst_create $spare_block $master "${name}_$part"]
        lassign [dict get $offsets $part] offset row
        set cell_y [expr {$bottom + $row * $spare_row}]
        $inst setOrient [expr {(($cell_y - [$spare_core yMin]) / $spare_row) % 2 ? "MX" : "R0"}]
        $inst setLocation [expr {$left + $offset}] $cell_y
        $inst setPlacementStatus PLACED

        if {$part eq "tie"} {
            [$inst findITerm L] connect $tie_net
            $inst setDoNotTouch 1
            continue
        }
        if {[$master findMTerm SI] ne "NULL"} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE]  connect $scan_enable
            [$inst findITerm D]   connect $tie_net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} { $iterm connect $tie_net }
        }
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
}

# ============================================================================
# Reach and table
# ============================================================================

# The group centre is the mean of its cells' centres.
proc group_centres {} {
    set centres {}
    foreach group $::spare_groups {
        set name [lindex $group 0]
        set xs {}
        set ys {}
        foreach member $::spare_members {
            lassign [inst_centre [$::spare_block findInst "${name}_[lindex $member 0]"]] x y
            lappend xs $x
            lappend ys $y
        }
        lappend centres [list $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    return $centres
}

set centres [group_centres]
set farthest 0
set farthest_register ""
foreach register $registers {
    lassign $register name x y
    set nearest ""
    foreach centre $centres {
        set distance [expr {abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_register $name
    }
}
if {[microns $farthest] > $spare_reach} {
    error [format "spare groups leave %s %.1f um from the nearest group, over %g um" $farthest_register [microns $farthest] $spare_reach]
}

file mkdir $build_dir/spares
set handle [open $build_dir/spares/groups.csv w]
puts $handle "group,x_um,y_um,kind,clock"
foreach group $spare_groups centre $centres {
    puts $handle [format "%s,%.3f,%.3f,%s,%s" [lindex $group 0] [microns [lindex $centre 1]] [microns [lindex $centre 2]] [lindex $group 3] [lindex $group 4]]
}
close $handle

set handle [open $build_dir/spares/cells.csv w]
puts $handle "instance,group,master"
foreach group $spare_groups {
    foreach member $spare_members {
        puts $handle "[lindex $group 0]_[lindex $member 0],[lindex $group 0],[[lindex $member 1] getName]"
    }
}
close $handle

puts [format "Spare cells: %d groups of %d cells, %.2f um2 a group; farthest register %s at %.1f um" \
          [llength $spare_groups] [llength $spare_members] \
          [expr {[tcl::mathop::+ {*}[lmap member $spare_members { expr {[[lindex $member 1] getWidth] * [[lindex $member 1] getHeight]} }]] / double($spare_dbu * $spare_dbu)}] \
          $farthest_register [microns $farthest]]
