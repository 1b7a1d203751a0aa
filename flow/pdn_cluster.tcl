# Cluster power grid
source flow/open.tcl
source flow/settings/$level/pdn.tcl
load_design 2_floorplan.odb
set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the engines west to east, and the edge that holds each one's signal pins.
set engines [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {![llength $engines]} {
    error "no engine in the floorplan"
}
set pin_edges {}
foreach inst $engines {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            incr west
        } elseif {[$pin xMax] == [$box xMax]} {
            incr east
        } else {
            error "[$inst getName] has a signal pin on neither its west nor its east edge"
        }
    }
    if {$west && $east} {
        error "[$inst getName] has signal pins on both its west and its east edge"
    }
    set edge [expr {$west ? "west" : "east"}]
    set x [microns [expr {$west ? [$box xMin] : [$box xMax]}]]
    lappend pin_edges [list [$inst getName] $edge $x [microns [$box yMin]] [microns [$box yMax]]]
    puts [format "GRID %s signal pins on its %s edge, x = %.3f um (%d pins)" [$inst getName] $edge $x \
        [expr {$west + $east}]]
}

# Rails, M6 across the whole strip, M7 on top as the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset \
    -spacing [expr {$m6_pitch / 2 - $m6_width}] -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
    -spacing [expr {$m7_pitch / 2 - $m7_width}] -extend_to_boundary

# Put M5 strap pairs in each span between the engines and at both ends. Every
# rail under a strap gets a via stack with landing pads on M3 and M4, which must stay out of the engines' port
# wires, so no strap comes nearer a pin edge than the clearance.
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set half_pitch [expr {$strap_pitch / 2}]
for {set k 0} {$k <= [llength $engines]} {incr k} {
    set x0 [expr {$k == 0 ? $core_west : [microns [[[lindex $engines $k-1] getBBox] xMax]]}]
    set x1 [expr {$k == [llength $engines] ? [microns [$core xMax]] : [microns [[[lindex $engines $k] getBBox] xMin]]}]
    set west_pins [expr {$k > 0 && [lindex $pin_edges $k-1 1] eq "east"}]
    set east_pins [expr {$k < [llength $engines] && [lindex $pin_edges $k 1] eq "west"}]
    set low [expr {$x0 + ($west_pins ? $strap_pin_clearance : $strap_edge_gap)}]
    set high [expr {$x1 - ($east_pins ? $strap_pin_clearance : $strap_edge_gap)}]
    if {$k > 0 && $k < [llength $engines]} {
        # A channel between two engines gets its own pairs, packed from the side with pins: VDD nearest that side,
        # where the crossing drivers and the clock spine's cells stand, and the last pair as far from it as the
        # span allows.
        set pitch $channel_strap_pitch
        set spacing $channel_strap_spacing
        set pairs $channel_strap_pairs
        set span [expr {($pairs - 1) * $pitch + $spacing + 2 * $strap_width}]
        if {$span > $high - $low + 1e-9} {
            error [format "channel from %.3f to %.3f um has no room for %d strap pairs" $x0 $x1 $pairs]
        }
        set start [expr {$west_pins ? $low : $high - $span}]
        set first [expr {$west_pins ? "POWER" : "GROUND"}]
    } else {
        set pitch $strap_pitch
        set spacing [expr {$half_pitch - $strap_width}]
        set pairs [expr {int(floor(($high - $low - $half_pitch - $strap_width) / $strap_pitch + 1e-9)) + 1}]
        if {$pairs < 1} {
            error [format "span from %.3f to %.3f um has no room for a strap pair" $x0 $x1]
        }
        set start [expr {$west_pins ? $high - ($pairs - 1) * $strap_pitch - $half_pitch - $strap_width : $low}]
        set first POWER
    }
    add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $pitch -spacing $spacing \
        -offset [expr {$start - $core_west}] -number_of_straps $pairs -starts_with $first
    puts [format "GRID span %.3f to %.3f um: %d strap pairs from x = %.3f um, %s first" $x0 $x1 $pairs $start $first]
}

# connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the V6 spacing rule, so the cuts get a pitch of their own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Join the M6 straps to the engines' M5 supply pins where they cross.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells bfd_engine -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M5 M6}

pdngen

# Stop where a strap or one of its vias on M3 to M5 lies within the clearance in front of a pin edge, and report
# the nearest one to each edge. The M1 and M2 rails and the M6 and M7 straps cross the channels by design.
set checked_layers {M3 M4 M5}
set intruders 0
foreach pin_edge $pin_edges {
    set nearest($pin_edge) {}
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            if {[lindex $layers 0] ni $checked_layers && [lindex $layers end] ni $checked_layers} continue
            set x0 [microns [$shape xMin]]
            set x1 [microns [$shape xMax]]
            set y0 [microns [$shape yMin]]
            set y1 [microns [$shape yMax]]
            foreach pin_edge $pin_edges {
                lassign $pin_edge name edge x bottom top
                if {$y1 <= $bottom || $y0 >= $top} continue
                set distance [expr {$edge eq "west" ? $x - $x1 : $x0 - $x}]
                if {$distance < -1e-6} continue
                if {$nearest($pin_edge) eq {} || $distance < $nearest($pin_edge)} {
                    set nearest($pin_edge) $distance
                }
                if {$distance < $strap_pin_clearance - 1e-6} {
                    if {$intruders < 10} {
                        puts [format "GRID %s %s at (%.3f %.3f) (%.3f %.3f) is %.3f um from the pin edge of %s" \
                            $net [join [lsort -unique $layers] -] $x0 $y0 $x1 $y1 $distance $name]
                    }
                    incr intruders
                }
            }
        }
    }
}
foreach pin_edge $pin_edges {
    puts [format "GRID %s nearest grid shape on M3 to M5 %.3f um from its pin edge" [lindex $pin_edge 0] \
        $nearest($pin_edge)]
}
if {$intruders} {
    error "$intruders grid shapes on M3 to M5 lie within $strap_pin_clearance um of an engine's pin edge"
}

# check the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $out/2_pdn.odb
