# ----------------------------------------------------------------------------
# endpoint_classes.tcl  Failing endpoints of a routed layout, by class
# ----------------------------------------------------------------------------

source flow/settings.tcl
set ::clock_tree_built 1
set_thread_count $threads
read_libraries $timing_corners
read_db $::env(ENDPOINT_DB)

# Sign-off parasitics, by corner for func and by name for shift. Without
# them a stage before routing is timed on the placement estimate.
set spef_dir $::env(ENDPOINT_SPEF_DIR)
set scene_spef {}
if {$spef_dir ne ""} {
    foreach {corner file} {slow SS fast FF} {
        read_spef -corner $corner $spef_dir/$file.spef
        read_spef -name ${corner}_routed $spef_dir/$file.spef
        dict set scene_spef $corner ${corner}_routed
    }
}
read_constraints 1
if {$spef_dir eq ""} { estimate_parasitics -placement }

# Sign-off holds scan_en low in func, where the layout leaves it free.
set_mode func
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Classes
# ============================================================================

proc endpoint_class {endpoint} {
    foreach {name pattern} $::sample_stage_patterns {
        if {[regexp $pattern $endpoint]} { return "stage $name" }
    }
    if {[regexp {^smp_out_} $endpoint]} { return "stage out" }
    if {[llength [get_ports -quiet $endpoint]]} {
        regexp {^([a-z_]+)} $endpoint -> port
        return "port $port"
    }
    if {[regexp {^(u_[a-z_]+)} $endpoint -> unit]} { return "unit $unit" }
    return other
}

proc clock_of {path which} {
    set edge [get_property $path ${which}_clock]
    expr {$edge eq "" ? "-" : [get_name $edge]}
}

# ============================================================================
# Every endpoint below zero, one line each
# ============================================================================

set handle [open $::env(ENDPOINT_FILE) w]
puts $handle [join {scene check slack_ps class endpoint startpoint launch capture} \t]
set classes [dict create]
foreach {scene checks} {slow {max min} fast {min} shift_slow {max min} shift_fast {min}} {
    foreach check $checks {
        set paths [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1000000 \
                       -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
        foreach path $paths {
            set endpoint [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            set key [list $scene [expr {$check eq "max" ? "setup" : "hold"}] [endpoint_class $endpoint]]
            if {![dict exists $classes $key]} { dict set classes $key [list 0 $slack] }
            lassign [dict get $classes $key] count worst
            dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
            puts $handle [join [list $scene [expr {$check eq "max" ? "setup" : "hold"}] \
                                    [format %.1f [get_property $path slack]] [endpoint_class $endpoint] \
                                    $endpoint [get_full_name [get_property $path startpoint]] \
                                    [clock_of $path startpoint] [clock_of $path endpoint]] \t]
        }
    }
}
close $handle

# ============================================================================
# Summary by class
# ============================================================================

set handle [open $::env(ENDPOINT_FILE).summary w]
puts $handle [format "%-11s %-6s %-22s %9s %10s" scene check class endpoints "worst ps"]
dict for {key figures} $classes {
    puts $handle [format "%-11s %-6s %-22s %9d %10.1f" {*}$key {*}$figures]
}
if {![dict size $classes]} { puts $handle "no endpoint below zero" }
close $handle
