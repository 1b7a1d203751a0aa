# Cluster clock tree settings
# The spine dominates the clock wiring. It crosses the engines on M6 and climbs to it from the channels. Routed
# with a quarter of M6 held back, its hops took 95 to 106 ps, since congestion over the engines made them detour;
# with no M6 held back they took 66 to 70 ps (one 123 ps), as the M7 estimate gives (67 ps). The tree is
# estimated with M7's resistance and capacitance.
set clock_wire_layer M6
# Lanes of the repeater chains that cross the engines, from south to north, in um (flow/crossing_lanes.tcl): the
# core less 4 um at each end.
set crossing_lanes {6.0 158.0}
set clock_wire_rc {-layer M7}
set spine_buffer BUFx16f_ASAP7_75t_L
# The return spine starts this many hops east of the pin, in the middle of the strip.
set return_hops 4
# The engines' pins lie between 80 and 140 um on their west edges, and the spine runs among them at the clock pin's
# height (124.5 um). At that height global routing took one return spine net round the crossing wires on M3 and M5
# (185 ps of slew at return_2/A), so the return spine runs 26 um higher, above the pins.
set return_offset 26.0
set tap_buffer BUFx16f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_slew_target 50
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_delay_step 17.0
set balance_passes 8
set west_units {u_dispatch.* u_core_reset_sync.*}
set east_units {u_collector.* u_data_fifo.* u_status_fifo.*}
set setup_margin 20
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set slew_margin 20
set cap_margin 20
