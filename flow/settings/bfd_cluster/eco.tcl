# Cluster ECO settings
# The hold ECO after routing mends endpoints below this fast-corner slack, and touches a path only where setup has
# this much to spare above its margin.
set eco_hold_margin 5
set eco_hold_setup_reserve 15

# Endpoints of paths that leave an engine must reach this much more hold slack. On the fourth layout flat timing
# (scripts/flat_timing.py) read hold at FF 15.3 ps worse than the engines' timing views on the worst of them, from
# engine 4 into the scan input of a channel 5 register (-9.8 ps flat, +5.5 ps with the views).
set eco_hold_block_margin 20

# Changes since the RTL that the layout was placed from (the base patches in the Makefile): in test mode each reset
# synchronizer's bypass takes the AND of both pins, so either pin resets both domains.
set eco_netlist_changes {flow/eco_reset_bypass.tcl}

# Crossing nets (pins further apart than the crossing span in the place settings) whose extracted slew exceeds
# eco_crossing_slew at any corner can get the crossing rule in the hold ECO and be routed again, except where their
# route runs within eco_crossing_edge_margin (um) of the die's top or bottom edge. It stays off here: with 290 ps,
# 180 nets took the rule, and the router stopped with DRT-0255 on net3847, whose M6 runs along the die's top row.
# set eco_crossing_slew 290
set eco_crossing_edge_margin 1.2

# The signal nets in the markers that the detailed route ends with (route_end_iteration in the route settings) are
# routed again in the hold ECO.
set eco_reroute_marker_nets 1

# The hold ECO's nets are routed in a scratch session with every other net held (flow/eco_route.tcl). As a route of
# the whole cluster it took an hour an iteration: its first iteration checked every net on the die and left 298
# markers, 74 of them among the 81 hold cells in channel 5. The scratch session routes only the ECO's nets, so each
# round can run to iteration 6, with up to three more rounds for held signal nets in the markers. On the fourth
# layout the third round's check still found one held net in a marker with a routed net.
set route_eco_end_iteration 6
set route_eco_release_rounds 3

# The hold ECO runs when nothing else of the cluster can, so it takes fourteen of the machine's fifteen cores, a
# fixed count so that it repeats.
set route_threads 14

# The scratch router does not apply corner spacing against held wires: the third layout's sign-off found 9 such
# markers (M3 and M2) where the hold ECO's nets met held wires. The spliced database is routed on in a stage of its
# own (flow/eco_clean.tcl), as the engine's is: a sweep for the markers (79 minutes on eight threads on an earlier
# cluster layout), then the router's iterations 3 to 8 where they are. No net is known to need its wires taken off
# first.
set route_eco_clean_iterations {3 8}
set route_eco_clean_nets {}
set route_eco_clean_attempts 3
set route_eco_clean_threads 14
