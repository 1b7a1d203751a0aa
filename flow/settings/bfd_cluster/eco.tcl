# Cluster ECO settings
# The hold ECO after routing mends endpoints below this fast-corner slack, and touches a path only where setup has
# this much to spare above its margin.
set eco_hold_margin 5
set eco_hold_setup_reserve 15

# The hold ECO's route: one sweep that routes the changed nets and finds the markers, then the router's iterations 3
# and 4 where markers are, as the route's second piece does. Run alone, iteration 0 swept the whole die (75 minutes
# on eight threads) and left the markers that it found as they were.
set route_eco_iterations {3 4}
# The hold ECO runs when nothing else of the cluster can: its route's sweep visits the whole die (79 minutes on eight
# threads in the route's second piece), so it takes fourteen of the machine's fifteen cores, a fixed count so that
# it repeats.
set route_threads 14
