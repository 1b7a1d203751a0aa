# Cluster power grid settings
set strap_width 0.12
set strap_pitch 5.4
# Channel and end-span straps keep this far from every engine's pin edge, and from the outline on the other side.
set strap_pin_clearance 4.0
set strap_edge_gap 1.0
# Each channel between two engines holds two strap pairs, VSS and VDD 1.35 um apart (centre to centre), the pairs
# 4.05 um apart, packed against the clearance in front of the pins. With one pair on the channel's west side, the
# worst static drop (2.41% against 1.5%) lay in the channel's row of clock spine and delay cells and crossing
# drivers at its east side, about 8 um from the VDD strap over the M1 and M2 rails; the engines themselves drop
# 1.29%.
set channel_strap_pairs 2
set channel_strap_pitch 4.05
set channel_strap_spacing 1.23
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 1.0
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.0
set m6_m7_cut_pitch 0.078
