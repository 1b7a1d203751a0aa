# Cluster floorplan
source flow/open.tcl
source flow/settings/$level/floorplan.tcl
load_design 1_synth.v
set block [ord::get_db_block]
set db [ord::get_db]

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Size the strip from the engine's outline: dispatch, then each engine with its channel to the west, then the
# collector. Channel 0 shares the dispatch's span.
set engine [$db findMaster bfd_engine]
set engine_width [microns [$engine getWidth]]
set engine_height [microns [$engine getHeight]]
set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set site_width [microns [[$tap getSite] getWidth]]
set macro_grid 2.16
set channel [snap_down $engine_channel $site_width]
set dispatch [snap_up $dispatch_width $site_width]
set collector [snap_up $collector_width $site_width]
set core_width [expr {$dispatch + $engines * $engine_width + ($engines - 1) * $channel + $collector}]
set core_height [snap_up $engine_height $macro_grid]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$core_margin $core_margin $core_right $core_top" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the engines in one row, all R0, so that every engine's pins face the channel to its west.
for {set k 0} {$k < $engines} {incr k} {
    set x [expr {$core_margin + $dispatch + $k * ($engine_width + $channel)}]
    place_macro -macro_name u_engine$k -location "$x $core_margin" -orientation R0
    [$block findInst u_engine$k] setPlacementStatus FIRM
}

# Block the lower layers in the margins above and below the engines. The global router otherwise ran the clock
# spine and the reset wires along the margin on M2, at several times the delay of M6 over the engines.
foreach inst [lmap k [lsearch -all [lrepeat $engines x] x] {$block findInst u_engine$k}] {
    set box [$inst getBBox]
    foreach {y0 y1} [list 0 [$box yMin] [$box yMax] [[$block getDieArea] yMax]] {
        foreach layer $margin_blocked_layers {
            odb::dbObstruction_create $block [[$db getTech] findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
        }
    }
}

# report the outline and measure the channels from the placed engines
puts [format "FLOORPLAN die %.3f x %.3f um (%.1f to 1), core %.3f x %.3f um" $die_width $die_height \
    [expr {$die_width / $die_height}] $core_width $core_height]
set spans {}
set west [microns [[$block getCoreArea] xMin]]
for {set k 0} {$k < $engines} {incr k} {
    set box [[$block findInst u_engine$k] getBBox]
    lappend spans [list $west [microns [$box xMin]]]
    set west [microns [$box xMax]]
    puts [format "ENGINE u_engine%d %-3s (%.3f %.3f) (%.3f %.3f)" $k [[$block findInst u_engine$k] getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
lappend spans [list $west [microns [[$block getCoreArea] xMax]]]
set index 0
foreach span $spans {
    lassign $span x0 x1
    set name [expr {$index == 0 ? "dispatch and channel 0" : ($index == $engines ? "collector" : "channel $index")}]
    puts [format "FLOORPLAN %-22s %.3f um wide" $name [expr {$x1 - $x0}]]
    if {$index > 0 && $index < $engines && $x1 - $x0 > $engine_channel + 1e-6} {
        error "channel $index is wider than $engine_channel um"
    }
    incr index
}

# cut rows under the engines and add taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0 -halo_width_y 0

# Fence each channel's stages into its channel, and the dispatch and collector units into the spans at the ends,
# so that the placer has one rectangle for each group of cells. Channel 0 shares the dispatch span.
proc fence {name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts [format "FENCE %-10s (%.3f %.3f) (%.3f %.3f) %d cells" $name $x0 $y0 $x1 $y1 $count]
    if {$count == 0} {
        error "fence $name holds no cell of $patterns"
    }
}

# Stop the fences short of each engine's pin edge, so that the port nets can leave the M4 pins and climb to M5 and
# M6 without meeting cell pins. Every cell joins a fence before it is legalized, so no cell stands in that strip.
set keepout [snap_up $pin_keepout $site_width]
for {set k 0} {$k < $engines} {incr k} {
    set inst [$block findInst u_engine$k]
    set box [$inst getBBox]
    set pin_boxes [lmap iterm [$inst getITerms] {
        expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : [$iterm getBBox]}
    }]
    set west [lsort -integer -unique [lmap pin $pin_boxes {$pin xMin}]]
    set east [lsort -integer -unique [lmap pin $pin_boxes {$pin xMax}]]
    if {$west eq [$box xMin]} {
        lset spans $k 1 [expr {[lindex $spans $k 1] - $keepout}]
        set edge [microns [$box xMin]]
    } elseif {$east eq [$box xMax]} {
        lset spans $k+1 0 [expr {[lindex $spans $k+1 0] + $keepout}]
        set edge [microns [$box xMax]]
    } else {
        error "u_engine$k has signal pins away from its west and east edges"
    }
    puts [format "KEEPOUT u_engine%d no cells within %.3f um of its pin edge at x = %.3f um" $k $keepout $edge]
}

lassign [lindex $spans 0] x0 x1
fence dispatch [list $x0 $core_margin $x1 $core_top] $dispatch_units
for {set k 1} {$k < $engines} {incr k} {
    lassign [lindex $spans $k] x0 x1
    fence channel$k [list $x0 $core_margin $x1 $core_top] [list "u_channel$k.*"]
}
lassign [lindex $spans end] x0 x1
fence collector [list $x0 $core_margin $x1 $core_top] $collector_units

# Put the input stream, core clock and reset and the scan inputs on the west edge, the output stream, status,
# fabric clock and reset and the scan outputs on the east edge, and nothing on the long edges.
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(in_|core_|scan_en|test_mode|scan_in)} $name]} {
        lappend west_pins $name
    } else {
        lappend east_pins $name
    }
}

# The pin placer moves pins that place_pin put down, so each clock pin gets a window of two microns in the middle
# of its own edge instead.
set middle [format %.2f-%.2f [expr {$die_height / 2 - 1}] [expr {$die_height / 2 + 1}]]
set_io_pin_constraint -pin_names core_clk -region left:$middle
set_io_pin_constraint -pin_names fabric_clk -region right:$middle
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $west_pins core_clk] -region left:*
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $east_pins fabric_clk] -region right:*
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -exclude top:* -exclude bottom:*
puts "FLOORPLAN [llength $west_pins] pins on the west edge, [llength $east_pins] on the east edge"

write_db $out/2_floorplan.odb
