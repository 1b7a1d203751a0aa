# Detailed routing with a level's router settings
#
# A level's route settings may end the router after a number of iterations (route_end_iteration, and
# route_eco_end_iteration for the incremental routes of ECO stages), write its markers
# every few iterations (route_marker_step), and keep a database that still has violations (route_keep_violations),
# so that the later stages and sign-off run on it; sign-off then reports the violations. The router's thread count
# is fixed per level (route_threads), since its result depends on it. A level may also route in pieces
# (route_piece_iterations, see flow/route.tcl).

# Route in detail, ending after END_ITERATION iterations unless it is empty, write the markers to STAGE.drc.rpt and
# return the router's own violation count. Where the count is not zero, KEEP is not set and the level does not keep
# such a database, write STAGE.failed.odb and stop.
proc route_in_detail {stage end_iteration {keep 0} args} {
    global out route_threads route_marker_step route_keep_violations
    set_thread_count $route_threads
    set options $args
    if {$end_iteration ne {}} {
        lappend options -droute_end_iter $end_iteration
    }
    if {$route_marker_step ne {}} {
        lappend options -drc_report_iter_step $route_marker_step
    }
    detailed_route -output_drc $out/$stage.drc.rpt -verbose 1 {*}$options
    set violations [detailed_route_num_drvs]
    puts "RESULT $stage detailed route: $violations violations"
    if {$violations && !$keep && !$route_keep_violations} {
        write_db $out/$stage.failed.odb
        error "$stage: detailed route left $violations violations"
    }
    if {$violations} {
        puts "RESULT $stage detailed route: database kept with $violations violations (markers in $stage.drc.rpt)"
    }
    return $violations
}

# The router's own schedule after its first three iterations, one row an iteration from iteration 3 on: clip size in
# routing cells, offset, maze iterations, route-shape cost, marker cost and fixed-shape cost (in units of the router's
# route-shape cost S = 8 and marker cost M = 32), marker decay and rip-up mode (0 rips up around markers, 1 rips up
# everything, 2 near markers). The rows follow the detailed router's built-in schedule, so that a continued route
# runs the iterations that one uninterrupted call would have run.
set route_schedule {
    {7  0  8 1S 1M  2S 0.950 0} {7 -1  8 1S 1M  2S 0.950 0} {7 -2  8 1S 1M  2S 0.950 0} {7 -3  8 1S 1M  2S 0.950 0}
    {7 -4  8 1S 1M  2S 0.950 0} {7 -5  8 1S 1M  2S 0.950 0} {7 -6  8 1S 1M  2S 0.950 0}
    {7  0  8 2S 1M  3S 0.950 0} {7 -1  8 2S 1M  3S 0.950 0} {7 -2  8 2S 1M  3S 0.950 0} {7 -3  8 2S 1M  3S 0.950 0}
    {7 -4  8 2S 1M  3S 0.950 0} {7 -5  8 2S 1M  4S 0.950 0} {7 -6  8 2S 1M  4S 0.950 0}
    {7 -3  8 1S 1M  4S 0.950 1}
    {7  0  8 4S 1M  4S 0.950 0} {7 -1  8 4S 1M  4S 0.950 0} {7 -2  8 4S 1M 10S 0.950 0} {7 -3  8 4S 1M 10S 0.950 0}
    {7 -4  8 4S 1M 10S 0.950 0} {7 -5  8 1S 1M 10S 0.950 2} {7 -6  8 4S 1M 10S 0.950 0}
    {5 -2  8 1S 1M 10S 0.950 1}
    {7  0  8 8S 2M 10S 0.950 0} {7 -1  8 8S 2M 10S 0.950 0} {7 -2  8 8S 2M 10S 0.950 0} {7 -3  8 8S 2M 10S 0.950 0}
    {7 -4  8 1S 1M 50S 0.950 2} {7 -5  8 8S 2M 50S 0.950 0} {7 -6  8 8S 2M 50S 0.950 0}
    {3 -1  8 1S 1M 50S 0.950 1}
}

# Continue the detailed route of a routed database. A new detailed_route call on routed nets starts its schedule at
# iteration 0 again, and its first three iterations sweep the whole layout (on the cluster, an hour and a half each
# on eight threads) before any marker is worked on. Here the router runs in single steps: one sweep that only
# checks the routed nets (rip-up mode 3, which keeps every net that has wires) and so finds the markers, then the
# schedule's iterations FIRST to LAST (router numbering, 3 and up), which work only where markers are, ending early
# when none is left. The markers go to STAGE.drc.rpt. Returns the violation count; KEEP as for route_in_detail.
proc route_continue {stage first last {keep 0} args} {
    global out route_threads route_marker_step route_keep_violations route_schedule
    if {$first < 3 || $last < $first || $last - 3 >= [llength $route_schedule]} {
        error "$stage: the continued route runs iterations 3 to [expr {[llength $route_schedule] + 2}], not $first to $last"
    }
    set_thread_count $route_threads
    set options $args
    if {$route_marker_step ne {}} {
        lappend options -drc_report_iter_step $route_marker_step
    }
    detailed_route -output_drc $out/$stage.drc.rpt -verbose 1 -single_step_dr {*}$options
    set costs {S 8 M 32}
    drt::step_dr 7 0 3 8 0 8 0.950 3 1
    set violations [detailed_route_num_drvs]
    puts "RESULT $stage sweep of the routed nets: $violations violations"
    for {set iteration $first} {$violations && $iteration <= $last} {incr iteration} {
        set row [lindex $route_schedule [expr {$iteration - 3}]]
        lassign $row size offset maze_iterations route_cost marker_cost fixed_cost decay ripup
        foreach name {route_cost marker_cost fixed_cost} {
            set value [set $name]
            set $name [expr {[string range $value 0 end-1] * [dict get $costs [string index $value end]]}]
        }
        drt::step_dr $size $offset $maze_iterations $route_cost $marker_cost $fixed_cost $decay $ripup 0
        set violations [detailed_route_num_drvs]
        puts "RESULT $stage iteration $iteration (schedule row $row): $violations violations"
    }
    drt::step_end
    puts "RESULT $stage detailed route: $violations violations"
    if {$violations && !$keep && !$route_keep_violations} {
        write_db $out/$stage.failed.odb
        error "$stage: detailed route left $violations violations"
    }
    return $violations
}

# defaults, which a level's route settings may change
set route_threads 8
set route_end_iteration {}
set route_eco_end_iteration {}
set route_marker_step {}
set route_keep_violations 0
set route_piece_iterations {}
# where set, a hold ECO routes its changed nets as a continued route through these iterations (first and last)
set route_eco_iterations {}
