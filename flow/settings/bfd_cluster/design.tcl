# Cluster design
set top bfd_cluster
set macros {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256}
set blocks {bfd_engine}
set top_routing_layer M7

# the routed engine's abstract and slow-corner view
set block_lefs {build/bfd_engine/bfd_engine.lef}
set block_libs {build/bfd_engine/bfd_engine_ss.lib}
