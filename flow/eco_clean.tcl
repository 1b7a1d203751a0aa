# Continued detailed route of a spliced ECO database
#
# The ECO's scratch route (flow/eco_route.tcl) holds every other net as special wires, and there the router does not
# see corner spacing between the nets that it routes and the held wires. Its rounds release held nets found in
# markers with routed nets, but each round's new wires meet other held neighbours (the engine's slew ECO: 19, 14 and
# 10 held nets in such markers after its three rounds). This stage reads the spliced database, where every net is
# an ordinary routed net, and continues the detailed route on it (route_continue in flow/droute.tcl): one sweep that
# finds the markers, then the router's repair iterations where they are, which may route neighbours of a marker
# again. A level's ECO settings give the iterations (route_eco_clean_iterations). The database is kept with any
# marker left, which sign-off then reports.
#
# The router can stop with DRT-1231 (a pin without access point) on a net that it takes up again in a repair
# iteration. Such a net's wires are then taken off before the route, so that the sweep routes it from its pins, and
# the route runs again: the stage runs the route in a session of its own (ECO_CLEAN_NETS names the nets whose wires
# come off), up to route_eco_clean_attempts times. The level's settings may name nets known to need it
# (route_eco_clean_nets).
set level $::env(LEVEL)
source flow/droute.tcl
source flow/settings/$level/design.tcl
source flow/settings/$level/route.tcl
source flow/settings/$level/eco.tcl
set out build/$level
set input $::env(ECO_CLEAN_INPUT)
set stage $::env(ECO_CLEAN_STAGE)

read_db $out/$input.odb
set block [ord::get_db_block]

if {![info exists ::env(ECO_CLEAN_NETS)]} {
    # the stage: run the route, and again with the nets of pins that stopped it
    set nets $route_eco_clean_nets
    for {set attempt 1} {1} {incr attempt} {
        set log $out/$stage.attempt$attempt.log
        puts "ECO clean attempt $attempt: wires taken off [llength $nets] nets first ($log)"
        set status [catch {exec env ECO_CLEAN_NETS=$nets \
            openroad -no_init -no_splash -exit [info script] > $log 2>@1} message]
        if {$status == 0} {
            break
        }
        set file [open $log]
        set text [read $file]
        close $file
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            error "ECO clean attempt $attempt failed (see $log): $message"
        }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "ECO clean attempt $attempt: the router stopped at pin $pin, which $input.odb does not join"
        }
        set net [[$iterm getNet] getName]
        if {$net in $nets} {
            error "ECO clean attempt $attempt: the router stopped at pin $pin again, with the wires of $net taken off"
        }
        if {$attempt >= $route_eco_clean_attempts} {
            error "ECO clean: the router stopped at pin $pin in attempt $attempt of $route_eco_clean_attempts"
        }
        puts "ECO clean attempt $attempt: DRT-1231 at $pin, the wires of $net come off in the next attempt"
        lappend nets $net
    }
    set file [open $log]
    foreach line [split [read $file] "\n"] {
        if {[string match "RESULT*" $line]} {
            puts $line
        }
    }
    close $file
    if {![file exists $out/$stage.odb] || [file mtime $out/$stage.odb] < [file mtime $log] - 600} {
        error "ECO clean: attempt $attempt ended without writing $stage.odb"
    }
    file copy -force $log $out/$stage.route.log
} else {
    # the route, in a session of its own
    foreach name $::env(ECO_CLEAN_NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO clean: no net $name in $input.odb"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "ECO clean: wires of $name taken off"
    }
    set route_threads $route_eco_clean_threads
    set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
    set violations [route_continue $stage {*}$route_eco_clean_iterations 1]

    puts "RESULT $stage: $violations violations left"
    write_db $out/$stage.odb
}
