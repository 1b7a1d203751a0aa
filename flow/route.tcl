# Detailed route
set level $::env(LEVEL)
source flow/droute.tcl
source flow/settings/$level/design.tcl
source flow/settings/$level/route.tcl
set out build/$level

# Where the level routes in pieces, piece K (ROUTE_PIECE=K) continues from the database of piece K-1, or from the
# global route, runs its number of the router's iterations and writes 5_route.partK.odb with whatever violations are
# left. The last piece (no ROUTE_PIECE) continues from the last part until no violation is left and writes
# 5_route.odb; where the last part has none, or the level's route ends with that part (route_end_iteration), it
# is written as it is. The first piece is one detailed_route call;
# each later piece continues the router's schedule where the piece before it ended (route_continue in
# flow/droute.tcl), after one sweep that finds the markers of the routed layout.
set pieces [llength $route_piece_iterations]
set piece [expr {[info exists ::env(ROUTE_PIECE)] ? $::env(ROUTE_PIECE) : "last"}]
if {$piece eq "last"} {
    set start [expr {$pieces ? "5_route.part$pieces.odb" : "5_grt.odb"}]
    set stage 5_route
    set keep 0
    set index $pieces
} elseif {[string is integer -strict $piece] && $piece >= 1 && $piece <= $pieces} {
    set start [expr {$piece == 1 ? "5_grt.odb" : "5_route.part[expr {$piece - 1}].odb"}]
    set stage 5_route.part$piece
    set keep 1
    set index [expr {$piece - 1}]
} else {
    error "route piece $piece: the route settings of $level give $pieces pieces before the last"
}
if {![file exists $out/$start]} {
    error "route piece $piece: no $out/$start to continue from"
}
# the router's iterations that this piece runs, counted over all pieces
set first [tcl::mathop::+ 0 {*}[lrange $route_piece_iterations 0 [expr {$index - 1}]]]
if {$piece eq "last"} {
    set last [expr {$route_end_iteration eq {} ? [llength $route_schedule] + 2 : $route_end_iteration}]
} else {
    set last [expr {$first + [lindex $route_piece_iterations $index] - 1}]
}
puts "ROUTE piece $piece from $start to $stage.odb, iterations $first to $last"
read_db $out/$start
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers

if {$first == 0} {
    # route on the global route's guides; the router's own count must be zero unless the level keeps violations
    route_in_detail $stage [expr {$piece eq "last" ? $route_end_iteration : $last}] $keep -save_guide_updates
} else {
    # a part whose marker report holds no marker is routed to the end
    set previous [file rootname $out/$start].drc.rpt
    if {![file exists $previous]} {
        error "route piece $piece: no marker report $previous of the part that it continues"
    }
    set fh [open $previous]
    set markers [regexp -all -line {^\s*violation type:} [read $fh]]
    close $fh
    puts "ROUTE piece $piece: $start ends with $markers markers"
    if {$markers && $last >= $first} {
        route_continue $stage $first $last $keep -save_guide_updates
    } elseif {$markers} {
        # the level's route ends with the pieces before the last (route_end_iteration)
        if {!$route_keep_violations} {
            error "$stage: $start ends with $markers markers, and the route ends at iteration $last"
        }
        puts "RESULT $stage detailed route: $markers violations kept, the route ending at iteration $last\
            (written as $start ended)"
        # its markers are the route's, which the hold ECO reads
        file copy -force $previous $out/$stage.drc.rpt
    } else {
        puts "RESULT $stage detailed route: 0 violations (written as $start ended)"
    }
}
write_db $out/$stage.odb
