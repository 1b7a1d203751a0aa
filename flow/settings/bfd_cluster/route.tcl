# Cluster routing settings
set signal_routing_layers M2-M7
set clock_routing_layers M2-M7
# Over the engines M6 is the only horizontal layer, and the 334 nets that cross each engine start and end near
# its pins, all on its west edge between 80 and 140 um. With a quarter of M6 held back, global routing ran its 50
# rounds and started again; with none held back it ended with no overflow in 16 minutes (M6 29% used). Over the
# engines those wires are straight, with no pin to reach.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.0 M7 0.25}
# keep the clock trees' cells in place through the global-route repairs
set lock_clock_tree 1
set setup_margin 10
set hold_margin 10
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set slew_margin 20
set cap_margin 20
set repair_rounds 1
# Twelve threads, leaving three for the engine's sign-off run or the project's own checks beside the cluster's
# route. The result repeats at that count. (The first piece took 3 h 49 min on eight threads, its iterations using
# all eight.)
set route_threads 12
# Detailed routing on twelve threads did not converge at the cluster: after 18 iterations and four and a half hours
# 261 violations stood, on M2 to M4 and their cuts. The router now runs in pieces that each write their database
# (see flow/route.tcl): iterations 0 to 2 (about four hours on eight threads), then two more, then as many as it
# needs. Each piece after the first starts with a sweep that finds the markers (79 minutes on eight threads), and
# each repair iteration with more than 100 markers still visits every tile of the die (about an hour), so a piece
# of two iterations ends within three and a half hours. A database that still has violations after the last piece
# is kept, so that sign-off reports them. The hold ECO's route settings are in flow/settings/bfd_cluster/eco.tcl.
# The second piece runs iteration 3 alone. On the netlist with the four-stage reset synchronizers the second piece
# ended iteration 3 with 71 markers after 2 h, and the router then stopped a minute into iteration 4 with DRT-1231
# (a pin without access point, SE of a data FIFO flip-flop), losing the piece. The route ends there and keeps its
# markers; the hold ECO routes their nets alone (flow/settings/bfd_cluster/eco.tcl). A later iteration, or a third
# piece, needs its own run. Set route_end_iteration to {} to route on to the end.
set route_piece_iterations {3 1}
set route_end_iteration 3
set route_eco_end_iteration 0
set route_marker_step 1
set route_keep_violations 1
set final_repair 1

# clock spine
# The spine and return spine nets keep their first global route, on M6 across the engines. Their cells are fixed in
# place before the repairs, so that the incremental rounds do not take the nets up again.
set held_clock_nets {clknet_spine_* clknet_return_*}
set held_clock_layer M6
# A held net whose guides reach more than 2 um above or below its pins has left its row. Its row is 1.2 um high
# (two routing cells) at its driver, and up to three passes route such nets again.
set held_detour_margin 2.0
set held_row_half_height 0.6
set held_reroute_passes 3

# hold repair at global route
# The input ports into u_dispatch.beat_data have a narrow window: the input budget counts from the mean clock
# arrival, and 5% OCV on 1.1 ns of tree without common-path credit costs about 110 ps of setup at SS and 70 ps of
# hold at FF. One HB4xp67 (about 88 ps at SS, 35 ps at FF) filled it, and the repair took setup from +12.1 to
# -20.0 ps. The two smaller hold cells, and a setup margin that the hold repair keeps, gave -1.2 ps at SS on one
# path and +7.6 ps of hold at FF.
set grt_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set grt_hold_args {-setup_margin 30}
