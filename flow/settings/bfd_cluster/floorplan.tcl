# Cluster floorplan settings
set engines 8
set engine_channel 12.0
set dispatch_width 15.0
# The collector and its FIFOs fill 46% of a 35 um span, too close to the placement density to spread.
set collector_width 45.0
set core_margin 2.16
set tap_distance 25.0
set pin_layer M4
set dispatch_units {u_dispatch.* u_channel0.* u_core_reset_sync.*}
set collector_units {u_collector.* u_data_fifo.* u_status_fifo.* u_fabric_reset_sync.*}
# M6 too: 30 of the 300 or so wires that crossed the middle of engine 3 ran along the top margin, reached over
# legs of about 30 um on M3 in the channels, and those were the slowest crossings (408 ps against 320 ps).
set margin_blocked_layers {M2 M3 M4 M5 M6}
# Strip kept clear of cells in front of each engine's pin edge. At 2 um, 2,232 of the 2,507 nets that cross an
# engine were driven from the 2 um beyond it, where the engine's port wires climb from their M4 pins; their global
# routes went up the channel on M3 to the top margin before turning onto M6. The channels' cells take 25% of their
# fences, two thirds of it in the fences' east 6 um, so the strip is widened to 6 um.
set pin_keepout 6.0
# sites of padding on each side of every cell at global placement
set place_padding 1
