# ----------------------------------------------------------------------------
# stage_slack.tcl  Worst setup slack of each sample pipeline stage
# ----------------------------------------------------------------------------

source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail_place"}]
open_stage $stage
set block [ord::get_db_block]

# A tree on clk means the port budgets must count from the mean clock
# arrival, so the constraints are read again with the tree marked built.
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
        read_constraints
        break
    }
}

# The layout frees scan_en to time shift paths. Functional mode holds it low.
set_case_analysis 0 [get_ports scan_en]

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set endpoints [sample_stage_endpoints]

# ============================================================================
# Worst slack per stage
# ============================================================================

# One line a stage: name, slack (ps), endpoints, worst endpoint, its start.
set report [expr {[info exists ::env(SLACK_FILE)] ? $::env(SLACK_FILE) : "$build_dir/scripts/stage_slack.raw"}]
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "# $stage, [expr {$spef ne "" ? $spef : "placement estimate"}]"
dict for {name pins} $endpoints {
    if {![llength $pins]} {
        puts $handle [join [list $name - 0 - -] \t]
        continue
    }
    set worst_pin [lindex $pins 0]
    set worst [get_property $worst_pin slack_max]
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
    set path [lindex [find_timing_paths -to $worst_pin -path_delay max] 0]
    set start [expr {$path eq "" ? "-" : [get_full_name [get_property $path startpoint]]}]
    puts $handle [join [list $name [format %.1f $worst] [llength $pins] [get_full_name $worst_pin] $start] \t]
}
close $handle
