# Cluster design
set top bfd_cluster
set macros {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256}
set blocks {bfd_engine}
set top_routing_layer M7

# The engine's views. The cluster is placed, its clock trees built and routed on the views written from the engine's
# global route, so that it need not wait for the engine's detailed route; the stages from the ECO on, and sign-off,
# read the routed engine's views (BLOCK_VIEW=final). The flow stops if the two abstracts differ.
set block_view [expr {[info exists ::env(BLOCK_VIEW)] ? $::env(BLOCK_VIEW) : "grt"}]
if {$block_view ni {grt final}} {
    error "unknown engine view $block_view"
}
set view_suffix [expr {$block_view eq "final" ? "" : "_$block_view"}]
set block_lefs [list build/bfd_engine/bfd_engine$view_suffix.lef]
set block_libs [list build/bfd_engine/bfd_engine${view_suffix}_ss.lib]
