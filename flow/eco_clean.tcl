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
set lengths [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    dict set lengths [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
set violations [route_continue $stage {*}$route_eco_clean_iterations 1]

# the nets whose wire length the continued route changed
set changed {}
foreach net [$block getNets] {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    if {![dict exists $lengths [$net getName]] || [dict get $lengths [$net getName]] != $length} {
        lappend changed [$net getName]
    }
}
set file [open $out/$stage.nets.txt w]
puts $file [join $changed "\n"]
close $file
puts "RESULT $stage: [llength $changed] nets routed again ($stage.nets.txt), $violations violations left"
write_db $out/$stage.odb
