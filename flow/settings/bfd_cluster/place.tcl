# Cluster placement settings
set scan_chains 9
set scan_gate_cell AND2x2_ASAP7_75t_R
# The dispatch and collector logic packed to 0.70 in the middle third of its spans and left most of the router's
# violations there (the data FIFO's read multiplexers above all). At 0.50 it spreads over nearly the spans' height.
set place_density 0.50
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
# Tie cells that get one a load: the top's one tie cell drove 164 loads across the cluster (6.6 ns of slew).
set tie_ports {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H}
set repair_design_args {}
# Each reset pin with the ports of the other clock, which it must reach only through a register on that clock
# (placement checks)
set reset_domains {
    core_rst_n {out_tdata* out_tvalid out_tlast out_tuser* status_data* status_valid scan_out[8]}
    fabric_rst_n {in_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
        scan_out[7]}
}

# wires across the engines
# A net between neighbouring channels crosses an engine on M6 with no room for a repeater. On the last layout such
# wires (about 160 um of M6, and 60 um of M3, M5 and M7 together) reached 320 to 392 ps of slew at SS, extracted, where
# global route had estimated 168 to 245 ps on the same tracks. Fitted over those 88 nets, extraction gives M6 over
# the engines 15.6 ohm and 0.290 fF a micron, against the kit's 11.9 ohm and 0.176 fF, and global route judges the
# nets whose pins lie further apart than an engine is wide with the fitted values. The clock's spaced wires match
# the kit's. A crossing net whose slew global route puts over the repair's target (the limit of 320 ps less its
# margin of 20%) gets M6 at 0.160 um, the next width that the layer allows, with a fifth of the resistance.
set crossing_span 150
set crossing_slew 256
set crossing_layer_rc {M6 0.0156 0.290}
set crossing_width {M6 0.160}
set crossing_spacing {M6 0.072}
