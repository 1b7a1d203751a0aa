# Cluster ECO settings
# The hold ECO after routing mends endpoints below this fast-corner slack, and touches a path only where setup has
# this much to spare above its margin.
set eco_hold_margin 5
set eco_hold_setup_reserve 15

# The hold ECO's route. As a continued route (route_eco_iterations {3 4}: one sweep that routes the changed nets and
# finds the markers, then iterations 3 and 4 where they are), a fresh session's sweep of a layout that ends with
# markers finds more than 100 of them, and iteration 3 then visits the whole die again. While the route ends with
# markers (route_end_iteration in the route settings), the hold cells' nets are routed in one incremental iteration 0
# (route_eco_end_iteration), which checks the other nets and leaves the markers that it finds.
set route_eco_iterations {}

# The hold ECO runs when nothing else of the cluster can: its route's sweep visits the whole die (79 minutes on eight
# threads in the route's second piece), so it takes fourteen of the machine's fifteen cores, a fixed count so that
# it repeats.
set route_threads 14
