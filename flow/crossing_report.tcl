# Crossing nets of a global-routed or routed database: where their drivers stand and how far their routes leave them
# CROSSING_DATABASE names the database (a stage's .odb in the level's build folder). A crossing net has pins further
# apart than the level's crossing span (flow/settings/LEVEL/place.tcl). Its route reaches above or below its pins
# by its guides, or by its wires once it is routed in detail; a net that reaches more than the detour margin beyond
# its pins was led round the crowded pin band, and those were the slowest at sign-off. A driver within the reach of
# an engine's pin edge stands where the engine's port wires climb.
source flow/open.tcl
source flow/settings/$level/place.tcl
set database $::env(CROSSING_DATABASE)
read_db $out/$database
set block [ord::get_db_block]
set stage [file rootname $database]
set detour_margin 10.0
set driver_reach 4.0

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# the engines' pin edges
set edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            dict set sides west 1
        } elseif {[$pin xMax] == [$box xMax]} {
            dict set sides east 1
        }
    }
    foreach side [dict keys $sides] {
        lappend edges [list $side [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]]
    }
}
if {![llength $edges]} {
    error "$database holds no hardened block with pins on an edge"
}

# the vertical reach of a net's route: its wires' boxes where it is routed, else its guides
proc route_reach {net} {
    set ys {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $::odb::dbWireDecoder_POINT} {
                lappend ys [lindex [$decoder getPoint] 1]
            } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                lappend ys [lindex [$decoder getPoint_ext] 1]
            }
        }
        if {[llength $ys]} {
            return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
        }
    }
    foreach guide [$net getGuides] {
        lappend ys [[$guide getBox] yMin] [[$guide getBox] yMax]
    }
    if {![llength $ys]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

set crossing 0
set unrouted 0
set near 0
set detoured {}
set span [ord::microns_to_dbu $crossing_span]
set margin [ord::microns_to_dbu $detour_margin]
set reach [ord::microns_to_dbu $driver_reach]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    set driver NULL
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {[llength $xs] < 2 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $span} continue
    incr crossing
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
        set box [[$driver getInst] getBBox]
        foreach edge $edges {
            lassign $edge side x
            set distance [expr {$side eq "west" ? $x - [$box xMax] : [$box xMin] - $x}]
            if {$distance >= 0 && $distance < $reach} {
                incr near
                break
            }
        }
    }
    set extent [route_reach $net]
    if {![llength $extent]} {
        incr unrouted
        continue
    }
    lassign $extent low high
    set beyond [expr {max([tcl::mathfunc::min {*}$ys] - $low, $high - [tcl::mathfunc::max {*}$ys])}]
    if {$beyond > $margin} {
        lappend detoured [list [microns $beyond] [$net getName]]
    }
}
if {!$crossing} {
    error "$database holds no crossing net"
}
if {$unrouted} {
    error "$unrouted crossing nets of $database have neither wires nor guides"
}
set detoured [lsort -real -decreasing -index 0 $detoured]
set worst [expr {[llength $detoured] ? [lindex $detoured 0] : {0.0 none}}]
set lines [list \
    [format "RESULT %s crossings: %d nets, %d driven from within %.1f um of an engine's pin edge" $stage $crossing \
        $near $driver_reach] \
    [format "RESULT %s crossings: %d routes reach more than %.1f um beyond their pins, worst %.1f um (%s)" $stage \
        [llength $detoured] $detour_margin {*}$worst]]
foreach line $lines {
    puts $line
}
set file [open $out/$stage.crossings.rpt w]
puts $file [join $lines \n]
foreach item [lrange $detoured 0 19] {
    puts $file [format "  %s reaches %.1f um beyond its pins" [lindex $item 1] [lindex $item 0]]
}
close $file
