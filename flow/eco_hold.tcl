# Hold ECO on the routed database
source flow/corners.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/cts.tcl
source flow/droute.tcl
source flow/settings/$level/route.tcl
source flow/settings/$level/eco.tcl
source flow/fences.tcl
load_database 5_eco.odb
set block [ord::get_db_block]
set_dont_use $place_dont_use

# Extract in a session of its own, since extraction here would drop the router's patches from the database.
exec env LEVEL=$level EXTRACT_DATABASE=5_eco.odb EXTRACT_SPEF=5_hold.before.spef \
    openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
    read_spef -corner $corner $out/5_hold.before.spef
}
set ::clock_tree_built 1
read_constraints constraints/$level.flow.sdc

# Time everything again first: after replace_cell, the worst slack that OpenSTA keeps can be stale.
proc report_corners {title} {
    sta::delays_invalid
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts [format "RESULT %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $title $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}
report_corners "before hold ECO"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/5_hold.before.rpt

# the output pins of the hardened blocks
set block_outputs {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $blocks [[$inst getMaster] getName]] < 0} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend block_outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}

# Endpoints under the margin, each with the slack that it must reach. A path that leaves a hardened block gets the
# block margin on top, since the block's timing view reads its hold better than flat timing does.
set endpoint_margins [dict create]
proc hold_endpoints {} {
    sta::delays_invalid
    set margins [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
            -slack_max $::eco_hold_margin] {
        dict set margins [get_full_name [get_property $path endpoint]] $::eco_hold_margin
    }
    if {[llength $::block_outputs] && $::eco_hold_block_margin > 0} {
        set margin [expr {$::eco_hold_margin + $::eco_hold_block_margin}]
        foreach path [find_timing_paths -path_delay min -through $::block_outputs -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max $margin] {
            dict set margins [get_full_name [get_property $path endpoint]] $margin
        }
    }
    set ::endpoint_margins [dict merge $::endpoint_margins $margins]
    return [lsort [dict keys $margins]]
}

proc endpoint_margin {pin} {
    return [dict get $::endpoint_margins $pin]
}

# Add no hold cell when hold holds its margins.
set hold_needed [llength [hold_endpoints]]
if {!$hold_needed} {
    puts "RESULT hold ECO: worst hold slack [sta::time_sta_ui [sta::worst_slack_cmd min]] ps, no cell added"
}

# an endpoint by name, a pin or an output port
proc endpoint_object {name} {
    set pin [get_pins -quiet $name]
    return [expr {[llength $pin] ? $pin : [get_ports -quiet $name]}]
}

# an endpoint's worst setup or hold slack
proc pin_slack {pin min_max} {
    return [get_property [endpoint_object $pin] slack_$min_max]
}

# the slower flavour of a master, or an empty string
proc slower_master {name} {
    set next [dict create SL L L R]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour] || ![dict exists $next $flavour]} {
        return ""
    }
    return [lindex [get_lib_cells -quiet */$stem[dict get $next $flavour]] 0]
}

# Give the cells of an endpoint's worst hold path, its launching register included, the next slower threshold
# flavour while setup through each keeps its margin. The flavours share their footprint and pin shapes, so the
# routing stands. Return the number of cells swapped.
proc slow_hold_path {endpoint} {
    set swapped 0
    # Take the pins' names before any swap: a swap frees the path.
    set outputs {}
    set path [lindex [find_timing_paths -path_delay min -to [endpoint_object $endpoint]] 0]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [llength [get_pins -quiet [get_full_name $pin]]]} {
            lappend outputs [get_full_name $pin]
        }
    }
    foreach name $outputs {
        if {[pin_slack $endpoint min] >= [endpoint_margin $endpoint]} break
        set inst [get_cells -of_objects [get_pins $name]]
        set old [lindex [get_lib_cells -of_objects $inst] 0]
        set master [slower_master [get_property $old name]]
        if {$master eq "" || [pin_slack $name max] < $::setup_margin + $::eco_hold_setup_reserve} continue
        replace_cell $inst $master
        if {[pin_slack $name max] < $::setup_margin} {
            replace_cell $inst $old
            continue
        }
        incr swapped
        puts [format "HOLD ECO %s: %s -> %s, hold %.1f ps" $endpoint [get_property $old name] \
            [get_property $master name] [pin_slack $endpoint min]]
    }
    return $swapped
}

# Slow the violating paths down first, since that needs no new wiring.
set swapped 0
set endpoints {}
if {$hold_needed} {
    foreach pin [hold_endpoints] {
        if {[llength [endpoint_object $pin]]} {
            incr swapped [slow_hold_path $pin]
        }
    }
    report_corners "slower flavours"
    set endpoints [hold_endpoints]
    puts "RESULT hold ECO: $swapped cells given a slower flavour, [llength $endpoints] endpoints still under the margin"
}

# Lock every placed cell, so that only the new hold buffers move in legalization.
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
        $inst setPlacementStatus LOCKED
    }
}
set cells_before [llength [$block getInsts]]

# the incremental global route on the route's layers and adjustments
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Put a hold cell in front of each violating endpoint, the smallest that meets the margin at the fast corner and
# keeps the setup margin at the slow one. repair_timing -hold does not serve here: the nets that it splits lose
# their extracted parasitics and it then chases its own estimates. At an output port the cell goes in front of the
# port's buffer, which stays the port's driver.
unset_dont_use $hold_cells
set count 0
set left {}
foreach pin $endpoints {
    if {![llength [endpoint_object $pin]] || [pin_slack $pin max] < $setup_margin + $eco_hold_setup_reserve} {
        puts "HOLD ECO $pin: left, too little setup slack"
        lappend left $pin
        continue
    }
    if {[llength [get_pins -quiet $pin]]} {
        set target [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] findITerm \
            [get_property [get_pins $pin] lib_pin_name]]
    } else {
        set driver [[[$block findBTerm $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            puts "HOLD ECO $pin: left, a port without a buffer of its own"
            lappend left $pin
            continue
        }
        set target [[$driver getInst] findITerm A]
    }
    set load [get_pins "[[$target getInst] getName]/[[$target getMTerm] getName]"]
    set box [$target getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    set setup_before [pin_slack $pin max]
    set name hold_eco_$count
    incr count
    set inst ""
    foreach cell $hold_cells {
        set master [lindex [get_lib_cells */$cell] 0]
        if {$inst eq ""} {
            set inst [insert_buffer -buffer_cell $master -load_pins $load -buffer_name $name \
                -net_name net_$name -location $location]
        } else {
            replace_cell $inst $master
        }
        if {[pin_slack $pin min] >= [endpoint_margin $pin]} break
    }
    # Step back to smaller cells while setup misses its margin.
    set index [lsearch $hold_cells [get_property [get_lib_cells -of_objects $inst] name]]
    while {$index > 0 && [pin_slack $pin max] < $setup_margin} {
        incr index -1
        replace_cell $inst [lindex [get_lib_cells */[lindex $hold_cells $index]] 0]
    }
    puts [format "HOLD ECO %s: %s, hold %.1f ps, setup %.1f ps (%.1f before)" $pin \
        [get_property [get_lib_cells -of_objects $inst] name] [pin_slack $pin min] [pin_slack $pin max] $setup_before]
    if {[pin_slack $pin min] < [endpoint_margin $pin]} {
        lappend left $pin
    }
}
report_corners "hold cells unplaced"
puts "RESULT hold ECO: $count hold cells inserted, [llength $left] endpoints still under the margin"

# Nets routed again besides those of the hold cells, chosen after the hold cells, since a net whose pins move loses
# its extracted parasitics. Taking a net's wire off and moving one of its pins off and back marks it for the
# incremental global route.
set reroute [dict create]
proc reroute_net {net reason} {
    if {[dict exists $::reroute [$net getName]]} return
    dict set ::reroute [$net getName] $reason
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterms [$net getITerms]
    set iterm [lindex $iterms 0]
    foreach candidate $iterms {
        if {[$candidate isInputSignal]} {
            set iterm $candidate
            break
        }
    }
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}

# Netlist changes since the RTL that the layout was placed from (eco_netlist_changes in the settings), each net whose
# pins change routed again
if {[info exists eco_netlist_changes] && [llength $eco_netlist_changes]} {
    source flow/eco_netlist.tcl
    foreach change $eco_netlist_changes {
        source $change
    }
    if {[llength $eco_added] || [llength $eco_spares_used] || [llength $eco_removed]} {
        error "hold ECO: the netlist changes may only move pins between nets"
    }
    foreach net $eco_touched {
        reroute_net $net change
    }
    puts "RESULT netlist changes: [llength $eco_netlist_changes] applied, [llength $eco_touched] nets routed again"
}

# Crossing wires: a net whose pins lie further apart than an engine is wide, and whose extracted slew at a load
# exceeds the ECO's crossing slew at any corner, gets the crossing rule (the wider M6) and is routed again. Global
# route gave the rule by its own estimate, before repair split the long nets; the repair's new crossing nets
# (driven by its wire buffers) reached 320 to 408 ps at sign-off's slow corner with the kit's width, while no net on
# the rule went over the limit.
if {[info exists eco_crossing_slew]} {
    set widened 0
    set at_edge 0
    set worst 0.0
    set die [$block getDieArea]
    set edge_margin [ord::microns_to_dbu $eco_crossing_edge_margin]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
        set xs {}
        set loads {}
        foreach iterm [$net getITerms] {
            lappend xs [[$iterm getBBox] xCenter]
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads] || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= \
            [ord::microns_to_dbu $crossing_span]} continue
        set slew 0.0
        foreach iterm $loads {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        if {$slew <= $eco_crossing_slew} continue
        # A net whose route runs along the die's top or bottom row keeps its width: the first run gave the rule to
        # such a net (net3847, whose M6 runs at y = 163.6 um), and the router stopped with DRT-0255, finding no
        # path for the wider wire there.
        set edge 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box yMax] > [$die yMax] - $edge_margin || [$box yMin] < [$die yMin] + $edge_margin} {
                set edge 1
                break
            }
        }
        if {$edge} {
            puts [format "HOLD ECO crossing net %s: %.1f ps, left at its width along the die's edge" [$net getName] $slew]
            incr at_edge
            continue
        }
        set worst [expr {max($worst, $slew)}]
        assign_ndr -ndr crossing -net [$net getName]
        reroute_net $net crossing
        puts [format "HOLD ECO crossing net %s: %.1f ps, given the crossing rule" [$net getName] $slew]
        incr widened
    }
    puts [format "RESULT crossing nets: %d over %.0f ps given the crossing rule, worst %.1f ps; %d left along the\
        die's edge" $widened $eco_crossing_slew $worst $at_edge]
}

# The signal nets and clock leaf nets in the markers that the detailed route ended with are routed again with the
# others. The spine nets keep their route (held_clock_nets in the route settings).
proc held_clock_net {net} {
    foreach pattern $::held_clock_nets {
        if {[string match $pattern [$net getName]]} {
            return 1
        }
    }
    return 0
}
if {[info exists eco_reroute_marker_nets] && $eco_reroute_marker_nets} {
    set report $out/5_route.drc.rpt
    if {![file exists $report]} {
        error "hold ECO: no marker report $report of the detailed route"
    }
    set file [open $report]
    set markers 0
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*violation type:} $line]} {
            incr markers
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources]] {
            if {![string match net:* $source]} continue
            # the report escapes brackets as the database's own names do, and a name that the netlist brought
            # keeps them there; the flow's new nets have none
            set name [string range $source 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "hold ECO: marker net $name is not in the database"
            }
            if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [held_clock_net $net]} continue
            reroute_net $net marker
        }
    }
    close $file
    set count [llength [lsearch -all [dict values $reroute] marker]]
    puts "RESULT route markers: $count signal and clock leaf nets in the $markers markers of the detailed route routed\
        again"
}

# place the new buffers in their fences
set added {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        lappend added $inst
    }
}
if {[llength [$block getRegions]]} {
    join_fences
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net that a new buffer joins, and route those nets again.
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {![dict exists $reroute [$net getName]]} {
            dict set reroute [$net getName] hold
        }
    }
}
global_route -end_incremental
global_connect
check_placement -verbose
puts "RESULT hold ECO: [llength $added] cells added, [expr {[llength [$block getInsts]] - $cells_before}] in all,\
    [dict size $reroute] nets to route again"

# The nets are routed in a scratch session with every other net held (flow/eco_route.tcl, stage 5_hold).
write_db $out/5_hold.placed.odb
set file [open $out/5_hold.placed.nets.txt w]
puts $file [join [dict keys $reroute] "\n"]
close $file
