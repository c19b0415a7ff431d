# ----------------------------------------------------------------------------
# ci_checks.tcl  Constraint, macro and supply checks on the placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads
read_libraries
read_db $build_dir/scan_stitch/scan_stitch.odb
set block [ord::get_db_block]
set failures {}

# ============================================================================
# Constraints
# ============================================================================

# CI_SDC lets a test case bring constraints of its own.
set ::scan_en_free 1
set sdc_file [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : $func_sdc}]
tee -variable sdc_text -quiet [list read_sdc $sdc_file]
source $platform_dir/setRC.tcl
foreach line [split $sdc_text \n] {
    if {[regexp -nocase {not found|does nothing|matches nothing|is empty} $line]} {
        lappend failures "constraint matches nothing: $line"
    }
}

tee -variable setup_text -quiet { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks }
if {[string trim $setup_text] ne ""} {
    lappend failures "check_setup is not clean:\n$setup_text"
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} { lappend failures "macro $name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MY}} { lappend failures "macro $name has orientation [$inst getOrient]" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ============================================================================
# Supplies
# ============================================================================

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# The grid itself, with the SRAM pins, was checked when the pdn stage built it.

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "CI flow checks: [llength $failures] failures"
    exit 1
}
puts "CI flow checks: constraints, macros and supplies pass"
