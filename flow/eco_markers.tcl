# Held nets in the last markers of a scratch route
# ECO_MARKERS_INPUT names the stage whose last check is read (the hold ECO, 5_hold, by default), ECO_MARKERS_PLACED
# the database that its route started from (INPUT.placed by default), and ECO_MARKERS_STAGE the stage written (5_mark
# by default).
set level $::env(LEVEL)
set input [expr {[info exists ::env(ECO_MARKERS_INPUT)] ? $::env(ECO_MARKERS_INPUT) : "5_hold"}]
set placed_stage [expr {[info exists ::env(ECO_MARKERS_PLACED)] ? $::env(ECO_MARKERS_PLACED) : "$input.placed"}]
set stage [expr {[info exists ::env(ECO_MARKERS_STAGE)] ? $::env(ECO_MARKERS_STAGE) : "5_mark"}]
source flow/settings/$level/design.tcl
source flow/settings/$level/route.tcl
set out build/$level
set settings flow/settings/$level/eco_markers.tcl
source $settings
read_db $out/$input.odb
set block [ord::get_db_block]

# The scratch router keeps no corner spacing to held wires, and a route of flow/eco_route.tcl releases held signal
# nets for a few rounds only and clock nets never, so its last check can leave markers between routed and held nets.
# Route the nets of those markers again together, clock leaf nets included, in one more scratch route; a held net
# across a new or moved cell is routed again round it. Take the check
# of the input's last round, the newest report written after its placement.
set placed [file mtime $out/$placed_stage.odb]
set report ""
foreach candidate [glob -nocomplain $out/$input.check*.rpt] {
    if {[file mtime $candidate] < $placed} continue
    if {$report eq "" || [file mtime $candidate] > [file mtime $report]} {
        set report $candidate
    }
}
if {$report eq ""} {
    error "no check report of the route of $input newer than its placement"
}

# nets that the input's last round routed
set routed [dict create]
set file [open $out/$input.nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
    dict set routed $name 1
}
close $file

proc marker_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "marker net $name is not in $input.odb"
    }
    return $net
}

proc marker_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        error "marker cell $name is not in the input database"
    }
    return $inst
}

proc held_clock_net {net} {
    foreach pattern $::held_clock_nets {
        if {[string match $pattern [$net getName]]} {
            return 1
        }
    }
    return 0
}

# markers with a routed net
set reroute [dict create]
set markers 0
set file [open $report]
foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set clocks {}
    set signals {}
    set shared 0
    set cell 0
    foreach source [split [string trim $sources]] {
        # A cell with a pin on a routed net (a new or moved cell) shares the marker with the net over it, as a short
        # of a held wire across a new cell does.
        if {[string match inst:* $source]} {
            set inst [marker_inst [string range $source 5 end]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [dict exists $routed [$net getName]]} {
                    set shared 1
                    set cell 1
                }
            }
            continue
        }
        if {![string match net:* $source]} continue
        set net [marker_net [string range $source 4 end]]
        if {[dict exists $routed [$net getName]]} {
            set shared 1
        }
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && ![held_clock_net $net]} {
            lappend clocks $net
        } elseif {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
            lappend signals $net
        }
    }
    if {!$shared || [llength $clocks] + [llength $signals] + $cell < 2} continue
    incr markers
    foreach net [concat $clocks $signals] {
        dict set reroute [$net getName] [$net getSigType]
    }
}
close $file
set clock_count [llength [lsearch -all [dict values $reroute] CLOCK]]
puts "RESULT last markers: $markers markers of [file tail $report] with routed nets, $clock_count clock leaf and\
    [expr {[dict size $reroute] - $clock_count}] signal nets to route again"

# Route them in a scratch session with every other net held (flow/eco_route.tcl).
write_db $out/$stage.placed.odb
set file [open $out/$stage.placed.nets.txt w]
puts $file [join [dict keys $reroute] "\n"]
close $file
if {[dict size $reroute]} {
    exec env ECO_ROUTE_INPUT=$stage.placed ECO_ROUTE_STAGE=$stage ECO_ROUTE_SETTINGS=$settings \
        openroad -no_init -no_splash -exit -threads $route_threads flow/eco_route.tcl >@ stdout 2>@ stderr
} else {
    file copy -force $out/$stage.placed.odb $out/$stage.odb
}
