# Engine revision B routing settings
source flow/settings/bfd_engine/route.tcl

# Each round of the touched nets' route ends after its iteration 6, when one marker was left and the stubborn
# iterations after it changed nothing. Held signal nets in the markers are routed again in up to two more rounds,
# and what is left after them is kept, for sign-off to report.
set route_eco_end_iteration 6
set route_eco_release_rounds 2
set route_threads 3
