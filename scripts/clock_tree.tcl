# ----------------------------------------------------------------------------
# clock_tree.tcl  Insertion delay and skew of each clock at SS
# ----------------------------------------------------------------------------

source flow/settings.tcl

# CLOCK_TREE_DB and CLOCK_TREE_SDC let a test case bring its own design.
set stage       [expr {[info exists ::env(CLOCK_TREE_STAGE)] ? $::env(CLOCK_TREE_STAGE) : "cts"}]
set db_file     [expr {[info exists ::env(CLOCK_TREE_DB)] ? $::env(CLOCK_TREE_DB) : "$build_dir/$stage/$stage.odb"}]
set report_file [expr {[info exists ::env(CLOCK_TREE_REPORT)] ? $::env(CLOCK_TREE_REPORT) : "$build_dir/sims/clock_tree/$stage.rpt"}]
set limit       350.0

if {![file exists $db_file]} {
    puts "CLOCK TREE FAIL: $db_file is missing"
    exit 1
}

# ============================================================================
# Design and parasitics
# ============================================================================

set_thread_count $threads
read_libraries
read_db $db_file

set ::clock_tree_built 1
if {[info exists ::env(CLOCK_TREE_SDC)]} {
    read_sdc $::env(CLOCK_TREE_SDC)
    source $platform_dir/setRC.tcl
} else {
    read_constraints
}
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Latency at the sinks
# ============================================================================

# A sink's latency is the rising edge's arrival at its clock pin, midway
# between the early and late arrival, so that the OCV derates cancel. The
# late arrival is reported beside it.
set failures {}
set lines {}
lappend lines [format "%-10s %6s %5s %8s %8s %8s %8s %8s" clock sinks srams min mean max skew late]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    set late_max 0.0
    set srams 0
    set worst ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            lappend failures "$name: no arrival at [get_full_name $pin]"
            continue
        }
        set latency [expr {($early + $late) / 2.0}]
        if {$worst eq "" || $latency > [lindex $worst 0]} { set worst [list $latency [get_full_name $pin]] }
        lappend latencies $latency
        set late_max [expr {max($late_max, $late)}]
        if {[get_property [$pin instance] ref_name] eq $sram_master} { incr srams }
    }
    if {![llength $latencies]} {
        lappend failures "$name: no register or SRAM clock pin"
        continue
    }

    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend lines [format "%-10s %6d %5d %8.1f %8.1f %8.1f %8.1f %8.1f" \
        $name [llength $latencies] $srams $low $mean $high [expr {$high - $low}] $late_max]
    if {$high > $limit} {
        lappend failures [format "%s: insertion %.1f ps at %s, over %.0f ps" $name $high [lindex $worst 1] $limit]
    }
}

# ============================================================================
# Report
# ============================================================================

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle "Clock latency at SS in ps, from $db_file"
foreach line $lines {
    puts $handle $line
    puts $line
}
foreach failure $failures {
    puts $handle "FAIL  $failure"
    puts "FAIL  $failure"
}
close $handle

if {[llength $failures]} {
    puts "CLOCK TREE FAIL: [llength $failures] failures"
    exit 1
}
puts "CLOCK TREE PASS: every insertion within $limit ps"
