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

set fill_removed 0
foreach inst $eco_added {
    set removed -1
    foreach reach {10 40 160} {
        set removed [place_in_fill $inst $reach]
        if {$removed >= 0} break
    }
    if {$removed < 0} {
        error "ECO: no run of fill cells wide enough for [$inst getName]"
    }
    incr fill_removed $removed
}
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
