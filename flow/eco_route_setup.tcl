# ECO route settings
set level $::env(LEVEL)
source flow/settings/$level/design.tcl
source flow/settings/$level/route.tcl
set out build/$level

# the database to route and this stage's name: the revision B route unless the flow names others
set edited [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "7_edit"}]
set route_stage [expr {[info exists ::env(ECO_ROUTE_STAGE)] ? $::env(ECO_ROUTE_STAGE) : "7_route"}]
if {[info exists ::env(ECO_ROUTE_SETTINGS)]} {
    source $::env(ECO_ROUTE_SETTINGS)
}
