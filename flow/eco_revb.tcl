# Revision B netlist change, placement and global route
set level $::env(LEVEL)
source flow/settings/$level/design.tcl
source flow/settings/$level/route.tcl
source flow/settings/$level/eco.tcl
set out build/$level
set_thread_count 4
read_db $::env(ECO_START)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# start the incremental global route on the frozen routing
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# edit the netlist
source flow/eco_netlist.tcl
source $eco_change

# Put each new cell at the centre of the cells that it joins on small nets.
foreach inst $eco_added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [[$other getInst] getLocation] dx dy
            incr x $dx
            incr y $dy
            incr count
        }
    }
    if {$count} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
}

# Place each new cell on a run of fill cells in a row near its target, taking out only the fill under it. Every
# other cell keeps its place, and legalization is not needed.
set fill {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend fill [list [$box xMin] [$box yMin] [$box xMax] $inst]
    }
}
set fill_taken [dict create]
# Where the level's settings ask for it (eco_cells_in_fences), a new cell stands only on fill that lies inside one of
# the floorplan's fences. Fill also covers the strips that the fences leave clear, such as those in front of the
# cluster's engine pin edges, where a new cell would stand among the port nets' pin access.
if {[info exists eco_cells_in_fences] && $eco_cells_in_fences} {
    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $fences]} {
        error "ECO: the settings keep new cells inside the fences, and the database has none"
    }
    set inside {}
    foreach cell $fill {
        lassign $cell x_min y_min x_max inst
        set y_max [[$inst getBBox] yMax]
        foreach fence $fences {
            lassign $fence fx0 fy0 fx1 fy1
            if {$x_min >= $fx0 && $x_max <= $fx1 && $y_min >= $fy0 && $y_max <= $fy1} {
                lappend inside $cell
                break
            }
        }
    }
    puts "ECO: [llength $inside] of [llength $fill] fill cells lie inside the [llength $fences] fences"
    set fill $inside
}

proc place_in_fill {inst reach} {
    lassign [$inst getLocation] target_x target_y
    set width [[$inst getMaster] getWidth]
    set reach [ord::microns_to_dbu $reach]
    set rows [dict create]
    foreach cell $::fill {
        lassign $cell x_min y_min x_max other
        if {abs($x_min - $target_x) > $reach || abs($y_min - $target_y) > $reach / 4} continue
        if {[dict exists $::fill_taken $other]} continue
        dict lappend rows $y_min [list $x_min $x_max $other]
    }
    set best {}
    dict for {y fills} $rows {
        set fills [lsort -integer -index 0 $fills]
        set count [llength $fills]
        for {set first 0} {$first < $count} {incr first} {
            set x [lindex $fills $first 0]
            set end $x
            set taken {}
            for {set next $first} {$next < $count && $end - $x < $width} {incr next} {
                lassign [lindex $fills $next] left right other
                if {$left != $end} break
                set end $right
                lappend taken $other
            }
            if {$end - $x < $width} continue
            set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $taken]
            }
        }
    }
    if {$best eq {}} {
        return -1
    }
    lassign $best cost x y taken
    set orient [[lindex $taken 0] getOrient]
    foreach other $taken {
        dict set ::fill_taken $other 1
        odb::dbInst_destroy $other
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "ECO placed %s (%s) at (%.3f, %.3f) um, %.2f um from its target, on %d fill cells" \
        [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns $cost] [llength $taken]]
    return [llength $taken]
}

# Place a cell on fill within a widening reach of its target, and count the fill cells taken out.
set fill_removed 0
proc place_near_target {inst} {
    foreach reach {10 40 160} {
        set removed [place_in_fill $inst $reach]
        if {$removed >= 0} {
            incr ::fill_removed $removed
            return
        }
    }
    error "ECO: no run of fill cells wide enough for [$inst getName]"
}
foreach inst $eco_added {
    place_near_target $inst
}

# Repeaters: where the level's settings ask for them (eco_repeat_distance), the loads of a touched net that lie
# further than that from its driver move to a new repeater that stands on fill beside the driver, and the
# repeater's net gets the settings' rule. On the cluster the edit's gates stand beside the status FIFO, about 165 um
# east of the channel 7 registers that they read, across engine 7, where no cell can stand: unrepeated, those wires
# reached 653 ps of slew at sign-off's slow corner (limit 320 ps), and the registers' other loads saw them too.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set repeaters 0
if {[info exists eco_repeat_distance]} {
    set repeat_master [[ord::get_db] findMaster $eco_repeat_cell]
    if {$repeat_master eq "NULL"} {
        error "ECO: no master $eco_repeat_cell"
    }
    if {[$block findNonDefaultRule $eco_repeat_rule] eq "NULL"} {
        error "ECO: the database has no rule $eco_repeat_rule for the repeaters' nets"
    }
    set limit [ord::microns_to_dbu $eco_repeat_distance]
    set ecocells [concat $eco_added $eco_spares_used]
    foreach net $eco_touched {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [center [$driver getInst]] x0 y0
        set driver_new [expr {[lsearch -exact $ecocells [$driver getInst]] >= 0}]
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            # only the wires that the edit makes: a load or a driver of its own cells
            if {!$driver_new && [lsearch -exact $ecocells [$iterm getInst]] < 0} continue
            lassign [center [$iterm getInst]] x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) > $limit} {
                lappend far $iterm
            }
        }
        if {![llength $far]} continue
        set name repeat_$repeaters
        incr repeaters
        set inst [odb::dbInst_create $block $repeat_master eco_${name}_gate]
        lappend eco_added $inst
        set output [eco_new_net eco_$name]
        eco_connect $inst A $net
        eco_connect $inst Y $output
        foreach iterm $far {
            eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $output
        }
        $inst setLocation {*}[[$driver getInst] getLocation]
        place_near_target $inst
        assign_ndr -ndr $eco_repeat_rule -net [$output getName]
        puts [format "ECO %s: %s beside %s drives %d loads of %s further than %.0f um, on rule %s" $name \
            $eco_repeat_cell [[$driver getInst] getName] [llength $far] [$net getName] $eco_repeat_distance \
            $eco_repeat_rule]
    }
}
puts "RESULT eco revision B: $repeaters repeaters"
global_connect
check_placement -verbose

# Take the wires off every touched net and route those nets again.
set rerouted 0
set file [open $out/7_edit.nets.txt w]
foreach net $eco_touched {
    puts $file [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
close $file
global_route -end_incremental

set file [open $out/7_edit.cells.txt w]
foreach inst $eco_added {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $eco_spares_used {
    puts $file "spare [$inst getName] [[$inst getMaster] getName]"
}
close $file
puts "RESULT eco revision B: [llength $eco_added] cells added, [llength $eco_spares_used] spares used,\
[llength $eco_touched] nets touched ($rerouted with wires taken off), $fill_removed fill cells taken out,\
[expr {[llength [$block getInsts]] - $cells_before}] instances in all"
write_db $out/7_edit.odb
