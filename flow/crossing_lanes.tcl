# Crossing lanes: spread the repeater chains that cross the engines over the strip's height
# Sourced by flow/cts_cluster.tcl on the placed database, before the clock trees. Over an engine M6 is the only
# horizontal layer, and the global router gives it about four tracks a routing cell. Placement leaves each chain of
# repeaters at its source's height, so the chains cross in the engines' 60 um pin band, where the engines' own port
# wires climb too; the router then led nearly half of the crossing nets up or down a channel on M3 to a free row,
# and the longest of those legs gave the slowest far ends at sign-off. Here each chain gets a lane of its own: the
# chains keep their order from south to north and are spaced evenly between the lane limits, and each repeater
# moves to its chain's lane in its own column. Only the chain's first and last nets then run up or down, each from a
# repeater of its own.
#
# Settings (flow/settings/LEVEL/cts.tcl): crossing_lanes {LOW HIGH} in um; crossing_span (place.tcl) says which
# nets cross.

# a net crosses when its pins lie further apart than the crossing span
proc lanes_crossing_net {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return 0
    }
    set xs [lmap iterm [$net getITerms] {[$iterm getBBox] xCenter}]
    foreach bterm [$net getBTerms] {
        lappend xs [[$bterm getBBox] xCenter]
    }
    return [expr {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
        [ord::microns_to_dbu $::crossing_span]}]
}

# a repeater: a movable buffer with one input and one output net, neither of them a port's
proc lanes_repeater_nets {inst} {
    if {[$inst getPlacementStatus] ne "PLACED" || ![string match BUF* [[$inst getMaster] getName]]} {
        return {}
    }
    set in NULL
    set out NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set in [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set out [$iterm getNet]
        }
    }
    # a port's buffer stays beside its port
    if {$in eq "NULL" || $out eq "NULL" || [llength [$in getBTerms]] || [llength [$out getBTerms]]} {
        return {}
    }
    return [list $in $out]
}

proc lanes_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
}

proc place_crossing_lanes {} {
    set block [ord::get_db_block]
    lassign $::crossing_lanes low high
    # the repeaters on a crossing net, and the next repeater of each
    set repeaters {}
    foreach inst [$block getInsts] {
        set nets [lanes_repeater_nets $inst]
        if {![llength $nets]} continue
        lassign $nets in out
        if {[lanes_crossing_net $in] || [lanes_crossing_net $out]} {
            dict set repeaters [$inst getName] $inst
        }
    }
    set next {}
    set previous {}
    dict for {name inst} $repeaters {
        set out [lindex [lanes_repeater_nets $inst] 1]
        set loads [lanes_loads $out]
        if {[llength $loads] == 1 && [dict exists $repeaters [[lindex $loads 0] getName]]} {
            dict set next $name [[lindex $loads 0] getName]
            dict set previous [[lindex $loads 0] getName] $name
        }
    }
    # chains from their heads, with their mean height
    set chains {}
    dict for {name inst} $repeaters {
        if {[dict exists $previous $name]} continue
        set chain {}
        set current $name
        while {1} {
            lappend chain [dict get $repeaters $current]
            if {![dict exists $next $current]} break
            set current [dict get $next $current]
        }
        set ys [lmap inst $chain {lindex [$inst getLocation] 1}]
        lappend chains [list [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] $chain]
    }
    set linked [tcl::mathop::+ 0 {*}[lmap chain $chains {llength [lindex $chain 1]}]]
    if {$linked != [dict size $repeaters]} {
        error "crossing lanes: [dict size $repeaters] repeaters, but the chains hold $linked (a loop?)"
    }
    if {![llength $chains]} {
        error "crossing lanes: no repeater on a crossing net"
    }
    # lanes in the chains' order from south to north
    set chains [lsort -real -index 0 $chains]
    set count [llength $chains]
    set pitch [expr {($high - $low) / $count}]
    set moved 0
    set distance 0.0
    set index 0
    foreach item $chains {
        set lane [ord::microns_to_dbu [expr {$low + ($index + 0.5) * $pitch}]]
        foreach inst [lindex $item 1] {
            lassign [$inst getLocation] x y
            set distance [expr {$distance + abs($lane - $y)}]
            $inst setLocation $x $lane
            incr moved
        }
        incr index
    }
    puts [format "RESULT crossing lanes: %d chains, %d repeaters, lanes %.3f um apart from %.1f to %.1f um,\
        mean move %.1f um" $count $moved $pitch $low $high \
        [expr {$distance / [[ord::get_db_tech] getDbUnitsPerMicron] / $moved}]]
}
