# ECO detailed route of the touched nets
source flow/eco_route_setup.tcl
read_db $out/$edited.odb
set db [ord::get_db]
set block [ord::get_db_block]

# read the touched nets
set touched [dict create]
set file [open $out/$edited.nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
        error "touched net $name is not in $edited.odb"
    }
    dict set touched $name 1
}
close $file

# A net's wiring as it stands in its database: the raw codes of its wire and the boxes of its special wires.
proc net_wiring {net} {
    set wiring {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [$wire length]
        for {set index 0} {$index < $length} {incr index} {
            lappend wiring [$wire getOpcode $index] [$wire getData $index]
        }
    }
    foreach swire [$net getSWires] {
        lappend wiring [$swire getWireType]
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend wiring [$via getName]
            } else {
                lappend wiring [[$box getTechLayer] getName]
            }
            lappend wiring [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]
        }
    }
    return [join $wiring]
}

proc block_wiring {block} {
    set wiring [dict create]
    foreach net [$block getNets] {
        dict set wiring [$net getName] [net_wiring $net]
    }
    return $wiring
}

source flow/eco_wire.tcl

# The pins of a net that its wire does not join to its first pin. Every pin, wire segment and via is a node, and
# two nodes join where boxes of theirs on one layer touch or overlap.
proc open_pins {net} {
    set nodes {}
    set pins {}
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend pins [llength $nodes]
        lappend nodes [list [$iterm getName] $boxes]
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [llength $nodes]
        lappend nodes [list [$bterm getName] $boxes]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set boxes {}
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                } else {
                    lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
                        [$shape yMax]]
                }
                lappend nodes [list wire $boxes]
            }
        }
    }

    # join touching nodes, layer by layer
    set parent {}
    set by_layer {}
    for {set node 0} {$node < [llength $nodes]} {incr node} {
        lappend parent $node
        foreach box [lindex $nodes $node 1] {
            dict lappend by_layer [lindex $box 0] [list $node {*}[lrange $box 1 end]]
        }
    }
    dict for {layer boxes} $by_layer {
        set count [llength $boxes]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $boxes $first] node x_min y_min x_max y_max
            for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
                lassign [lindex $boxes $second] other other_x_min other_y_min other_x_max other_y_max
                if {$other_x_min > $x_max || $other_x_max < $x_min || $other_y_min > $y_max || $other_y_max < $y_min} {
                    continue
                }
                set root [find_root $parent $node]
                set other_root [find_root $parent $other]
                if {$root != $other_root} {
                    lset parent $other_root $root
                }
            }
        }
    }
    set open {}
    set first_root [find_root $parent [lindex $pins 0]]
    foreach pin [lrange $pins 1 end] {
        if {[find_root $parent $pin] != $first_root} {
            lappend open [lindex $nodes $pin 0]
        }
    }
    return $open
}

proc find_root {parent node} {
    while {[lindex $parent $node] != $node} {
        set node [lindex $parent $node]
    }
    return $node
}

# record every net's wiring before the route
set wiring_before [block_wiring $block]
puts "RESULT $route_stage: wiring of [dict size $wiring_before] nets recorded"

# write the edited layout for the scratch session
write_def $out/$route_stage.in.def

# The held signal nets that share a marker of a report with a routed net, or with a cell that has a pin on one.
proc held_in_markers {report routed_nets} {
    set block [ord::get_db_block]
    set file [open $report]
    set released {}
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set names {}
        set shared 0
        foreach source [split [string trim $sources]] {
            if {[string match net:* $source]} {
                set name [string range $source 4 end]
                lappend names $name
                if {[dict exists $routed_nets $name]} {
                    set shared 1
                }
            } elseif {[string match inst:* $source]} {
                set inst [$block findInst [string range $source 5 end]]
                if {$inst eq "NULL"} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [dict exists $routed_nets [$net getName]]} {
                        set shared 1
                    }
                }
            }
        }
        if {!$shared} continue
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [dict exists $routed_nets $name] || [$net getSigType] ne "SIGNAL"} continue
            if {[$net getWire] eq "NULL" || ![llength [$net getGuides]] || $name in $released} continue
            lappend released $name
        }
    }
    close $file
    return $released
}

# Splice each routed net's wire from the scratch route into the edited layout, and return what did not arrive
# unchanged.
proc splice_scratch {routed_nets} {
    global db block out route_stage
    set scratch_chip [odb::dbChip_create $db [$db getTech] scratch]
    read_def -chip scratch $out/$route_stage.scratch.def
    set scratch_block [$scratch_chip getBlock]
    set failures {}
    dict for {name _} $routed_nets {
        set net [$block findNet $name]
        set routed [$scratch_block findNet $name]
        if {[$routed getWire] eq "NULL"} {
            lappend failures "routed net $name has no wire after the scratch route"
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set wire [copy_wire [$routed getWire] $net]
        if {[wire_text $wire] ne [wire_text [$routed getWire]]} {
            lappend failures "routed net $name: the spliced wire differs from the scratch route's"
        }
    }
    odb::dbChip_destroy $scratch_chip
    return $failures
}

# Check the spliced layout around the routed nets and their cells with the router's own checker, where every net is
# ordinary again. The scratch router holds routed wires to fewer rules against special wires, and never checks held
# metal against a moved or new cell (both fixed), so corner spacing to held wires and shorts under new cells showed
# only in sign-off's routing check.
proc check_spliced {routed_nets round} {
    global block out route_stage
    set x_min {}
    foreach name [dict keys $routed_nets] {
        set net [$block findNet $name]
        set boxes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x_min eq ""} {
                lassign $box x_min y_min x_max y_max
            }
            set x_min [expr {min($x_min, $x0)}]
            set y_min [expr {min($y_min, $y0)}]
            set x_max [expr {max($x_max, $x1)}]
            set y_max [expr {max($y_max, $y1)}]
        }
    }
    set margin [ord::microns_to_dbu 1.0]
    set area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] \
        [expr {$y_max + $margin}]]
    # Check a written copy in a session of its own: a second check in one session saw the layout of the first.
    set report $out/$route_stage.check$round.rpt
    set database $out/$route_stage.check$round.odb
    file delete $report
    write_db $database
    exec env CHECK_DATABASE=$database CHECK_BOX=$area CHECK_REPORT=$report openroad -no_init -no_splash -exit \
        -threads $::route_threads flow/eco_route_check.tcl >@ stdout 2>@ stderr
    file delete $database
    if {![file exists $report]} {
        error "$route_stage: the router's checker wrote no report for round $round"
    }
    set released [held_in_markers $report $routed_nets]
    puts [format "RESULT %s: round %d checked over (%.1f %.1f) to (%.1f %.1f) um, %d held nets in markers with routed\
        nets or their cells" $route_stage $round {*}[lmap value $area {ord::dbu_to_microns $value}] [llength $released]]
    return $released
}

# Route the nets in a scratch session from the DEF. Read from this database, the router crashed while it wrote back
# the access points of held pins, and a route inside it lost the wires of the held nets. Where the router, or the
# check of the spliced layout, leaves a marker between a routed net and a held signal net, that held net is routed
# again with them in the next round, as the held wiring may leave a pin of a new cell no access. Clock nets are always
# held. ECO_ROUTE_BREAK, which damages the result to show that the checks below fail, reuses the last scratch route;
# so does ECO_ROUTE_REUSE, which splices and checks it again after a failure in the splice alone.
set routed_nets $touched
set failures {}
for {set round 1} {![info exists ::env(ECO_ROUTE_BREAK)] && ![info exists ::env(ECO_ROUTE_REUSE)]} {incr round} {
    set file [open $out/$route_stage.nets.txt w]
    puts $file [join [dict keys $routed_nets] "\n"]
    close $file
    set file [open $out/$route_stage.guides.txt w]
    foreach name [dict keys $routed_nets] {
        foreach guide [[$block findNet $name] getGuides] {
            set box [$guide getBox]
            puts $file [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
    }
    close $file
    puts "RESULT $route_stage: round $round routes [dict size $routed_nets] nets"
    file delete $out/${route_stage}_scratch.drc.rpt
    exec openroad -no_init -no_splash -exit -threads $route_threads flow/eco_scratch_route.tcl >@ stdout 2>@ stderr
    set failures [splice_scratch $routed_nets]
    set released [held_in_markers $out/${route_stage}_scratch.drc.rpt $routed_nets]
    if {![llength $released]} {
        set released [check_spliced $routed_nets $round]
    }
    if {![llength $released] || $round > $route_eco_release_rounds} break
    foreach name $released {
        dict set routed_nets $name 1
    }
    puts "RESULT $route_stage: round $round leaves markers with held nets, released for the next round: [join $released {, }]"
}
if {[info exists ::env(ECO_ROUTE_BREAK)] || [info exists ::env(ECO_ROUTE_REUSE)]} {
    set file [open $out/$route_stage.nets.txt]
    set routed_nets [dict create]
    foreach name [split [string trim [read $file]] "\n"] {
        dict set routed_nets $name 1
    }
    close $file
    set failures [splice_scratch $routed_nets]
}

# damage the result on request
if {[info exists ::env(ECO_ROUTE_BREAK)]} {
    source flow/eco_route_break.tcl
}

# Every routed net must join all its pins.
set open_nets 0
dict for {name _} $routed_nets {
    set net [$block findNet $name]
    set open [open_pins $net]
    if {[llength $open]} {
        incr open_nets
        lappend failures "routed net $name is open: [llength $open] of [llength [$net getITerms]] pins not joined\
            ([join [lrange $open 0 4] {, }])"
    }
}
puts "RESULT $route_stage: [expr {[dict size $routed_nets] - $open_nets}] of [dict size $routed_nets] routed nets join all\
    their pins"

# Read the written database back and compare every other net's wiring with the edited database's.
set written $out/$route_stage.[expr {[info exists ::env(ECO_ROUTE_BREAK)] ? "break" : "new"}].odb
write_db $written
set written_db [odb::dbDatabase_create]
odb::read_db $written_db $written
set wiring_after [block_wiring [[$written_db getChip] getBlock]]
set compared 0
set differ 0
dict for {name wiring} $wiring_before {
    if {[dict exists $routed_nets $name]} continue
    incr compared
    if {![dict exists $wiring_after $name]} {
        incr differ
        lappend failures "net $name is missing after the route"
    } elseif {[dict get $wiring_after $name] ne $wiring} {
        incr differ
        lappend failures "held net $name: wiring differs from the edited database's"
    }
}
dict for {name wiring} $wiring_after {
    if {![dict exists $wiring_before $name]} {
        lappend failures "net $name is new after the route"
    }
}
puts "RESULT $route_stage: $compared held nets compared with the edited database, $differ differ"

# Stop on any failure, keeping the database for a look. A damaged result must never pass.
if {[info exists ::env(ECO_ROUTE_BREAK)]} {
    file delete $written
    foreach failure $failures {
        puts "FAIL $route_stage ($::env(ECO_ROUTE_BREAK) damaged): $failure"
    }
    if {![llength $failures]} {
        error "$route_stage: the $::env(ECO_ROUTE_BREAK) damage passed the checks"
    }
    exit 1
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $route_stage: $failure"
    }
    file rename -force $written $out/$route_stage.failed.odb
    error "$route_stage: [llength $failures] failures"
}
file rename -force $written $out/$route_stage.odb
