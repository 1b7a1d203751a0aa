# Global route
source flow/corners.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/cts.tcl
source flow/settings/$level/route.tcl
source flow/fences.tcl
load_database 4_cts.odb
set block [ord::get_db_block]
set_dont_use $place_dont_use
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# clock nets held through the repairs
proc held_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        foreach pattern $::held_clock_nets {
            if {[string match $pattern [$net getName]]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}
proc report_held_nets {title} {
    set total 0
    set lengths {}
    foreach net [held_nets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set length [expr {max([$box dx], [$box dy])}]
            dict incr lengths [[$guide getLayer] getName] $length
            incr total $length
        }
    }
    set top [expr {[dict exists $lengths $::held_clock_layer] ? [dict get $lengths $::held_clock_layer] : 0}]
    puts [format "RESULT held clock nets %s: %d nets, %.1f um of guides, %.1f um of them off %s" $title \
        [llength [held_nets]] [ord::dbu_to_microns $total] [ord::dbu_to_microns [expr {$total - $top}]] \
        $::held_clock_layer]
}

# Fix the cells on the held clock nets in place before routing. Detailed placement after a repair round turned the
# spine's buffers and the delay buffers at its taps back from the mirrored orientation that the clock tree stage had
# given them. That moved their pins, so the incremental route took the spine's nets up again and led some of them
# round the crossing wires on M3 and M5. The cells stay fixed in the later stages.
if {[info exists held_clock_nets]} {
    set fixed 0
    foreach net [held_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
                incr fixed
            }
        }
    }
    puts "RESULT held clock nets: [llength [held_nets]] nets, $fixed cells fixed in place"
}

# route, and time with the routed wires
global_route -congestion_report_file $out/5_grt.congestion.rpt -verbose

# A held net has left its row when its guides reach further above or below its pins than the detour margin. Its row
# is the held layer at its driver's height, from its westmost to its eastmost pin.
proc held_net_detour {net} {
    set pin_ys {}
    foreach iterm [$net getITerms] {
        lappend pin_ys [[$iterm getBBox] yCenter]
    }
    set guide_ys {}
    foreach guide [$net getGuides] {
        lappend guide_ys [[$guide getBox] yMin] [[$guide getBox] yMax]
    }
    set margin [ord::microns_to_dbu $::held_detour_margin]
    return [expr {[tcl::mathfunc::max {*}$guide_ys] > [tcl::mathfunc::max {*}$pin_ys] + $margin
        || [tcl::mathfunc::min {*}$guide_ys] < [tcl::mathfunc::min {*}$pin_ys] - $margin}]
}
proc held_net_row {net} {
    set xs {}
    set y 0
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        if {[$iterm isOutputSignal]} {
            set y [$box yCenter]
        }
    }
    set half [ord::microns_to_dbu $::held_row_half_height]
    return [list [tcl::mathfunc::min {*}$xs] [expr {$y - $half}] [tcl::mathfunc::max {*}$xs] [expr {$y + $half}]]
}

# Give a held net that the first route took off its row the row back. Every other net with a guide in that row on
# the held layer is routed again with it, and the held nets, as clock nets, are routed first. The first route's
# overflow rounds rip up the spine hops with the rest, and in the pin band over the engines the free tracks on M6 are
# then taken before the hop comes back to them. The incremental router takes a net up again only when one of its
# pins has moved to another routing cell, so one standard cell of each such net is moved up by one routing cell and
# routed, then moved back and routed again.
if {[info exists held_clock_nets]} {
    report_held_nets "at first route"
    set grid_ys [[$block getGCellGrid] getGridY]
    set cell_step [expr {[lindex $grid_ys 1] - [lindex $grid_ys 0]}]
    for {set pass 1} {$pass <= $held_reroute_passes} {incr pass} {
        set detoured {}
        foreach net [held_nets] {
            if {[held_net_detour $net]} {
                lappend detoured $net
            }
        }
        if {![llength $detoured]} break
        set rows {}
        foreach net $detoured {
            lappend rows [held_net_row $net]
        }
        set layer [[ord::get_db_tech] findLayer $held_clock_layer]
        set held {}
        foreach net [held_nets] {
            dict set held [$net getName] 1
        }
        set occupants {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $held [$net getName]]} continue
            foreach guide [$net getGuides] {
                if {[$guide getLayer] ne $layer} continue
                set box [$guide getBox]
                set hit 0
                foreach row $rows {
                    lassign $row x0 y0 x1 y1
                    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                        set hit 1
                        break
                    }
                }
                if {$hit} {
                    lappend occupants $net
                    break
                }
            }
        }
        set moved {}
        foreach net [concat $detoured $occupants] {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![[$inst getMaster] isBlock]} {
                    dict set moved [$inst getName] $inst
                    break
                }
            }
        }
        puts "RESULT held clock nets, pass $pass: [llength $detoured] nets off their rows\
            ([join [lmap net $detoured {$net getName}]]), [llength $occupants] other nets in them,\
            [dict size $moved] cells moved"
        # Allow overflow while the cells stand moved, since only the route after their return is kept.
        foreach {step congestion} [list $cell_step -allow_congestion [expr {-$cell_step}] {}] {
            global_route -start_incremental
            dict for {name inst} $moved {
                set status [$inst getPlacementStatus]
                $inst setPlacementStatus PLACED
                lassign [$inst getLocation] x y
                $inst setLocation $x [expr {$y + $step}]
                $inst setPlacementStatus $status
            }
            global_route -end_incremental {*}$congestion -congestion_report_file $out/5_grt.congestion.rpt
        }
        report_held_nets "after pass $pass"
    }
    set detoured [lmap net [held_nets] {expr {[held_net_detour $net] ? [$net getName] : [continue]}}]
    puts "RESULT held clock nets off their rows at global route: [llength $detoured] $detoured"
    report_held_nets "at global route"
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints constraints/$level.flow.sdc
puts [format "RESULT global route setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Judge the nets whose pins lie further apart than the level's crossing span with the resistance and capacitance
# that extraction gives their layers there, which the level's settings hold. The kit's values, which the clock's
# spaced wires match, time the rest. Give the wider rule to each such net whose slew at a load exceeds the crossing
# slew, and route those nets again: no repeater can stand over a hardened block, so the wire's resistance is what
# is left to lower. Moving one load off and back marks the net for the router.
proc crossing_slews {} {
    foreach {layer resistance capacitance} $::crossing_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    estimate_parasitics -global_routing
    set slews {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set loads {}
        foreach iterm [$net getITerms] {
            lappend xs [[$iterm getBBox] xCenter]
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads] || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= \
            [ord::microns_to_dbu $::crossing_span]} continue
        set slew 0.0
        foreach iterm $loads {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        dict set slews $net $slew
    }
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    estimate_parasitics -global_routing
    return $slews
}
proc report_crossings {title slews} {
    set over 0
    set worst 0.0
    dict for {net slew} $slews {
        set worst [expr {max($worst, $slew)}]
        if {$slew > $::crossing_slew} {
            incr over
        }
    }
    puts [format "RESULT crossings %s: %d nets, %d over %.0f ps, worst slew %.1f ps" $title [dict size $slews] $over \
        $::crossing_slew $worst]
}
if {[info exists crossing_span]} {
    set slews [crossing_slews]
    report_crossings "at global route" $slews
    create_ndr -name crossing -width $crossing_width -spacing $crossing_spacing
    global_route -start_incremental
    set widened 0
    dict for {net slew} $slews {
        if {$slew <= $crossing_slew} continue
        assign_ndr -ndr crossing -net [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
        incr widened
    }
    global_route -end_incremental -congestion_report_file $out/5_grt.congestion.rpt
    puts "RESULT crossings: $widened nets given the crossing rule"
    report_crossings "on the crossing rule" [crossing_slews]
    puts [format "RESULT crossing rule: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
# Keep the paths and the database from before repair, so that a miss can be read and repair tried again alone.
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $out/5_grt.unrepaired.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/5_grt.unrepaired.hold.rpt
write_db $out/5_grt.unrepaired.odb

# GRT_STEP=route ends here with the routed, unrepaired database (5_groute.odb), from which the engine's early views
# are written. The repairs below are slow, since each new buffer's net is legalized and routed again at once.
if {[info exists ::env(GRT_STEP)] && $::env(GRT_STEP) eq "route"} {
    write_db $out/5_groute.odb
    exit
}

# Repair what the routed wires break, and route the changed nets again. A second round repairs the nets that the
# first one rerouted around the macros. The repairs read the global route's parasitics from a SPEF written from
# them, and estimate each net that they change from its placement: with the global route's own parasitics, every
# new buffer had its cells legalized across the whole block and its nets routed again at once, and the engine's
# first round had added 290 cells in 50 minutes. The changed cells are legalized and their nets routed at the end
# of each round.
proc repair_parasitics {name} {
    # the estimator writes NAME_CORNER.spef for each corner
    estimate_parasitics -global_routing -spef_file $name.spef
    estimate_parasitics -placement
    foreach corner $::corners {
        read_spef -corner $corner ${name}_$corner.spef
    }
}
set cells_before [llength [$block getInsts]]

# The hold repair's cells and its extra arguments, where the level's settings give them (grt_hold_cells,
# grt_hold_args); by default every hold cell and no argument.
if {![info exists grt_hold_cells]} {
    set grt_hold_cells $hold_cells
}
if {![info exists grt_hold_args]} {
    set grt_hold_args {}
}

# Lock the clock trees' buffers and gates where the level asks for it. Legalizing a round's new cells otherwise nudges a
# clock delay buffer, and the incremental route then takes its net, a spine hop across an engine, out of its
# crowded channel and round the engine's top edge (260 ps of slew at the next spine buffer on the cluster).
set locked_clock_cells {}
if {[info exists lock_clock_tree] && $lock_clock_tree} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            # the tree's delay buffers drive nets that are not marked as clock nets
            set output [$inst getFirstOutput]
            set buffer [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $output ne "NULL"
                && [$output getNet] ne "NULL"}]
            if {[$iterm isOutputSignal] || ($buffer && [$iterm isInputSignal])} {
                $inst setPlacementStatus LOCKED
                lappend locked_clock_cells $inst
            }
        }
    }
    set locked_clock_cells [lsort -unique $locked_clock_cells]
    puts "RESULT global route repair: [llength $locked_clock_cells] clock-tree cells locked"
}
for {set round 1} {$round <= $repair_rounds} {incr round} {
    global_route -start_incremental
    repair_parasitics $out/5_grt.repair
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_design_args
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use $grt_hold_cells
    set_opt_config -disable_buffer_pruning true
    repair_timing -hold -hold_margin $hold_margin {*}$grt_hold_args
    reset_opt_config
    set_dont_use $grt_hold_cells
    # Let new cells join the fence where they stand, since the fences cover every row.
    if {[llength [$block getRegions]]} {
        join_fences
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/5_grt.congestion.rpt
    estimate_parasitics -global_routing
}
# The nets that the global route takes much further than their placement estimate (round the macros) are still over
# the slew limit after those rounds. A last repair_design runs on the global route's own parasitics, which route each
# new buffer's nets at once: slow for each buffer (over a minute on the engine), so a level that splits long wires
# in the rounds above leaves it out.
if {$final_repair} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    if {[llength [$block getRegions]]} {
        join_fences
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/5_grt.congestion.rpt
    estimate_parasitics -global_routing
}
foreach inst $locked_clock_cells {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
if {[info exists crossing_span]} {
    report_crossings "after repair" [crossing_slews]
}
if {[info exists held_clock_nets]} {
    report_held_nets "after repair"
}
write_db $out/5_grt.odb

# report timing at both corners
report_clock_skew -setup
report_clock_skew -hold
report_clock_slew core_clk 60
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $out/5_grt.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/5_grt.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out/5_grt.limits.rpt
set file [open $out/5_grt.limits.rpt]
puts "RESULT global route: [regexp -all {VIOLATED} [read $file]] slew and capacitance violations"
close $file
puts "RESULT global route repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "RESULT %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# clock arrival at the registers, and at each hardened block's clock pins
report_clock_arrivals
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        puts [format "RESULT clock arrival at %s: %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
    }
}
