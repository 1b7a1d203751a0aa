# Cluster revision B settings of the route of the touched-net route's last markers (stage 7_mark)
# The level's route settings (iteration 6) stand. Up to three more rounds for the held signal nets that each round
# meets, as after revision A's hold ECO, on twelve threads.
set route_eco_release_rounds 3
set route_threads 12
