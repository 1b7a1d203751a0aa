Cluster clock spine, first runs
===============================

``make cluster-route`` on the cluster placed with the routed engine's views,
after the FIFO reset change. The clock tree stage (``flow/cts_cluster.tcl``)
builds the spine, balances the eight engine clock pins to the latest, and
delays each branch and each clock-gate group to the engine's clock latency
(384.3 ps, the mean of the shortest and longest clock tree paths in the
engine's slow view).

At the clock tree stage, with placement parasitics and the clock wires
estimated on M7, the run gave:

========================================= ==========================
figure                                    value
========================================= ==========================
engine clock pins at SS                   586 to 611 ps after the pin
delay buffers added in balancing          321
cells added, hold buffers among them      6,483, 4,176
setup WNS at SS                           -68.9 ps (the reset pins' 2 ns bound)
hold WNS at SS and FF                     +2.7 ps, +6.7 ps
========================================= ==========================

Global routing of that database had no overflow, but timing with its
parasitics fell to -482 ps setup and -410 ps hold. The engine clock pins were
then 613 to 1,448 ps after the pin, and single spine hops took 112 to 270 ps
against about 60 ps estimated. The router had taken the spine's nets along
the 2 um margins above the engines on M2, where nothing else blocked them,
rather than over the engines on M6. The run was stopped in its repair round.

The floorplan now blocks M2 to M5 in the margins above and below each engine,
so that wires that cross an engine go over it on M6 and M7.

The scan shift simulation on a netlist written from this placement found
chains 0 to 7 shorted at the collector: the stitching left the old net
named after each ``scan_out`` port, and the written netlist joined it to the
port. The stitching now renames that net, and the cluster is rebuilt from
its scan stage with both changes.

The rebuild with the margins blocked (``make cluster-backend``, same clock
tree figures as above) routed globally with no overflow and gave -652.1 ps
setup (TNS -4,233.7 ps, so few endpoints) and -72.3 ps hold before repair,
against -482.2 ps and -410.0 ps with the spine in the margins. Its repair
round was running at the stop.
