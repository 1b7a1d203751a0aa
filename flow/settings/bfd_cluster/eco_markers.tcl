# Cluster settings of the route of the hold ECO's last markers
source flow/settings/bfd_cluster/eco.tcl

# Up to three more rounds for the held nets that each round meets. A round over these few nets took 11 minutes on
# the fifth layout, where its first round left 9 corner spacings to other held nets.
set route_eco_release_rounds 3
