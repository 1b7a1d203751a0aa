# Cluster revision B change
set eco_change flow/eco_cluster.tcl


# New cells stand only inside the floorplan's fences. Fill also covers the 2 um strip in front of each engine's pin
# edge, which the fences leave clear of cells. On an earlier layout, whose fences still reached the pin edges, the
# edit put one new gate (refresh_differs_4, an XOR2) 0.76 um from engine 7's pin edge, and the touched-net route
# left three nets open there (u_engine7/ld_kind[1] and two channel 7 inputs whose nets were released in the earlier
# rounds).
set eco_cells_in_fences 1

# Repeaters (flow/eco_revb.tcl): a touched net's loads further than this (um, Manhattan) from its driver move to a
# repeater beside the driver, whose net gets the crossing rule that global route gives the wires across the engines
# (the wider M6). An engine is about 160 um wide, and the edit's own cells lie within about 40 um of each other.
set eco_repeat_distance 80
set eco_repeat_cell BUFx12f_ASAP7_75t_SL
set eco_repeat_rule crossing
