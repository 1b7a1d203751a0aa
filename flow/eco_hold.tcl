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

# Leave the database as it is when hold holds its margin.
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_slack >= $eco_hold_margin} {
    puts "RESULT hold ECO: worst hold slack $hold_slack ps, no cell added"
    file copy -force $out/5_eco.odb $out/5_hold.odb
    exit
}

# endpoints under a hold slack
proc hold_endpoints {margin} {
    sta::delays_invalid
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
            -slack_max $margin] {
        lappend pins [get_full_name [get_property $path endpoint]]
    }
    return [lsort -unique $pins]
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
        if {[pin_slack $endpoint min] >= $::eco_hold_margin} break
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
foreach pin [hold_endpoints $eco_hold_margin] {
    if {[llength [endpoint_object $pin]]} {
        incr swapped [slow_hold_path $pin]
    }
}
report_corners "slower flavours"
set endpoints [hold_endpoints $eco_hold_margin]
puts "RESULT hold ECO: $swapped cells given a slower flavour, [llength $endpoints] endpoints still under the margin"
if {![llength $endpoints]} {
    write_db $out/5_hold.odb
    exit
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

# Put a hold cell in front of each violating endpoint, the smallest that meets the margin at the fast corner and
# keeps the setup margin at the slow one. repair_timing -hold does not serve here: the nets that it splits lose
# their extracted parasitics and it then chases its own estimates. At an output port the cell goes in front of the
# port's buffer, which stays the port's driver.
global_route -start_incremental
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
        if {[pin_slack $pin min] >= $eco_hold_margin} break
    }
    # Step back to smaller cells while setup misses its margin.
    set index [lsearch $hold_cells [get_property [get_lib_cells -of_objects $inst] name]]
    while {$index > 0 && [pin_slack $pin max] < $setup_margin} {
        incr index -1
        replace_cell $inst [lindex [get_lib_cells */[lindex $hold_cells $index]] 0]
    }
    puts [format "HOLD ECO %s: %s, hold %.1f ps, setup %.1f ps (%.1f before)" $pin \
        [get_property [get_lib_cells -of_objects $inst] name] [pin_slack $pin min] [pin_slack $pin max] $setup_before]
    if {[pin_slack $pin min] < $eco_hold_margin} {
        lappend left $pin
    }
}
report_corners "hold cells unplaced"
puts "RESULT hold ECO: $count hold cells inserted, [llength $left] endpoints still under the margin"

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
set rerouted 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
global_route -end_incremental
global_connect
check_placement -verbose
puts "RESULT hold ECO: [llength $added] cells added, [expr {[llength [$block getInsts]] - $cells_before}] in all, $rerouted nets rerouted"

# Keep the placed and globally routed state, so that a stopped detailed route can start again from here.
write_db $out/5_hold.placed.odb
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
if {$route_eco_iterations ne {}} {
    # route the new nets in the sweep, then repair where markers are (flow/droute.tcl)
    route_continue 5_hold {*}$route_eco_iterations
} else {
    route_in_detail 5_hold $route_eco_end_iteration
}
write_db $out/5_hold.odb
