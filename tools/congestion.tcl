# ----------------------------------------------------------------------------
# congestion.tcl  Global router's own congestion summary lines
# ----------------------------------------------------------------------------

# laypnr prints three summary figures that the gcell grid does not hold:
# the overflow of its first two-dimensional routes (GRT-9038), its own
# tightest area of 4 by 4 gcells against what detailed routing fills with
# ease (GRT-9011) and its total wire length with pin access (GRT-0018).
# Each figure that the log lacks stays "-", so that another router gives
# a report without them.
proc router_summary {text} {
    set summary [dict create first_tracks - first_edges - tightest_box - tightest_percent - \
                     above_full_percent - total_wire_um -]
    if {[regexp {GRT-9038\] Overflow of the first routes: (\d+) tracks on (\d+) gcell edges} $text -> tracks edges]} {
        dict set summary first_tracks $tracks
        dict set summary first_edges $edges
    }
    set number {[-0-9.]+}
    if {[regexp "GRT-9011\\\] Tightest area \\(($number), ($number)\\) \\(($number), ($number)\\) um: ($number)% of what detailed routing can fill; ($number)% of the die is above 100%" \
             $text -> x0 y0 x1 y1 percent above]} {
        dict set summary tightest_box [list $x0 $y0 $x1 $y1]
        dict set summary tightest_percent $percent
        dict set summary above_full_percent $above
    }
    if {[regexp {GRT-0018\] Total wirelength: ([0-9.]+) um} $text -> length]} {
        dict set summary total_wire_um $length
    }
    return $summary
}
