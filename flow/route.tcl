# Detailed route
set level $::env(LEVEL)
source flow/droute.tcl
source flow/settings/$level/design.tcl
source flow/settings/$level/route.tcl
set out build/$level
read_db $out/5_grt.odb

# route on the global route's guides; the router's own count must be zero unless the level keeps violations
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
route_in_detail 5_route $route_end_iteration -save_guide_updates
write_db $out/5_route.odb
