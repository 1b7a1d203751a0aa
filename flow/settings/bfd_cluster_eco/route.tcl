# Cluster revision B routing settings
source flow/settings/bfd_cluster/route.tcl

# The scratch session routes the touched nets alone, so each round can run to iteration 6 as in the engine, with
# up to two more rounds for held signal nets in the markers.
set route_eco_end_iteration 6
set route_eco_release_rounds 2
# Five threads, so that the route runs beside revision A's sign-off run on the other ten; the result repeats at
# that count.
set route_threads 5
