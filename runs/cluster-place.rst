Cluster placement with the placed engine's views
================================================

``make cluster`` after the engine, with the engine's abstract and slow-corner
timing model written from its placed database (``3_place.lef``,
``3_place_ss.lib``).

==================== ====== =========================================
stage                time   output
==================== ====== =========================================
synthesis            27 s   ``1_synth.v``, 23,441 cells
floorplan            11 s   ``2_floorplan.odb``
power grid           57 s   ``2_pdn.odb``
scan replacement     8 s    ``3_scan.odb``, 7,870 scan flip-flops
global placement     95 s   ``3_gpl.odb``, checks clean
placement            395 s  ``3_place.odb``, spare cells, reports, global route
==================== ====== =========================================

The strip and its spans, measured from the placed engines::

   FLOORPLAN die 1417.014 x 164.160 um (8.6 to 1), core 1412.694 x 159.840 um
   FLOORPLAN dispatch and channel 0 15.012 um wide
   FLOORPLAN channel 1              11.988 um wide
   ...
   FLOORPLAN channel 7              11.988 um wide
   FLOORPLAN collector              35.046 um wide
   FLOORPLAN 289 pins on the west edge, 320 on the east edge

The strip is 1,417 um long instead of 1,310 um because each engine is
159.84 um wide.

Cells by unit after synthesis: channels 10,709 (8 instances), FIFOs 9,679
(2), dispatch 1,579, collector 985, synchronizers 98, reset synchronizers 14;
23,441 in all, against the 15,000 that the plan counts for the top.

The clock pins stand in the middle of their edges (``core_clk`` at
y = 83.0 um on the west edge, ``fabric_clk`` at y = 82.0 um on the east
edge). Results at the slow corner, functional mode, ideal clocks::

   RESULT placement setup WNS -373.2 ps, TNS -1603062.6 ps, hold WNS -1.2 ps
   RESULT cells 29116, area 5677 um2, SLVT 1.0%, LVT 51.3%, RVT 47.6%
   Total         12950364       1192003            9.20%             0 /  0 /  0
   RESULT functional, global route setup WNS 2.0 ps, TNS 0.0 ps, hold WNS -0.5 ps

The worst endpoints are storage flip-flops of the data FIFO, reached from the
core reset synchronizer at the west end::

   PATH      2.0 ps  16 levels  u_core_reset_sync.stage2_reg/QN -> u_data_fifo.entry[..].high_part[..]_reg/D
   PATH    400.8 ps   6 levels  u_fabric_reset_sync.stage2_reg/QN -> out_tvalid

The two runs before it had the same worst path at -149.4 ps (TNS
-588,845 ps, clock pins left to the pin placer) and at -58.5 ps (TNS
-185,547 ps), and the placement-stage estimate of this run is -373 ps. This
slack moves with the placement of a 1.4 mm net and is no margin to rely on.

``bfd_cluster`` connects ``write_rst_n`` of both FIFOs to ``core_reset_n``,
the synchronizer's output, while the collector beside them takes the staged
``channel_reset_n[7]``. So one net crosses all eight engines (1.4 mm) and then
fans out to the 4,368 storage flip-flops and 32 clock gates of the data FIFO
in one cycle. The fix belongs in the RTL: give the FIFOs' write side the
staged reset, as the collector has, or a stage of its own in the collector
span. The next worst path has 401 ps of slack.

Hold slack is from ideal clocks, and hold is repaired with the clock tree. Figures
rest on the placed engine's view, so they are estimates.

With the FIFOs' write sides on channel 7's staged reset, the next placement
(on the routed engine's views) gave +40.7 ps setup and -3.5 ps hold at global
route, and the worst setup path became the reset pins' 2 ns bound (+21.7 ps
at placement)::

   RESULT placement setup WNS 21.7 ps, TNS 0.0 ps, hold WNS -5.2 ps
   RESULT cells 29085, area 5665 um2, SLVT 0.1%, LVT 51.2%, RVT 48.7%
   RESULT global route setup WNS 40.7 ps, TNS 0.0 ps, hold WNS -3.5 ps
