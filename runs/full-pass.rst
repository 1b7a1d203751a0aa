Full pass on an empty build folder
==================================

Both levels built from the committed files on an empty build folder
(``make engine-backend``, then the cluster's stages), with the flow changes
that this pass made:

* The engine's global route is also a stage of its own before its repairs
  (``5_groute``). Early views, the abstract and one timing view a corner
  (``bfd_engine_grt*``), are written from it, each corner in a session of
  its own, and the cluster is placed, its trees built and routed on those,
  so that it does not wait for the engine's repair and detailed route. The
  cluster's ECO, final and timing stages read the routed engine's views,
  and the flow stops if the two abstracts differ from their MACRO statement
  on.
* Global-route repair on the router's own parasitics legalized the whole
  engine and routed again for each new buffer: the first attempt had added
  290 cells in 50 minutes (one thread busy) when it was stopped. The repair
  rounds now read those parasitics from a SPEF written by the estimator and
  estimate each net that they change from its placement; a last
  ``repair_design`` on the router's own parasitics takes what is left.
* The cluster's detailed router ends after two iterations and keeps its
  database with the violations that are left, so that fill, GDS and a whole
  sign-off run come in this pass (``flow/droute.tcl``).

Engine
------

========================================= ==========================
figure                                    value
========================================= ==========================
synthesis                                 86 s
placement: global, detailed               486 s, 190 s
clock tree: cells added, hold buffers     3,946, 2,329
clock tree: setup at SS, hold at FF       +20.0 ps, +8.3 ps
global route before repair                setup +9.8 ps, hold +3.7 ps
global route: slew violators before       198 (worst 561 ps, limit 320 ps)
repair by SPEF, two rounds                rounds of 173 and 28 buffers, 126 and 36 hold cells
after those rounds                        83 slew violators (worst 743 ps)
last repair on the router's parasitics    7 slew violators left (worst 373 ps)
global route: cells added, stage time     449, 1,138 s
global route, SS                          setup +5.8 ps, hold +17.2 ps
global route, FF                          setup +201.2 ps, hold +10.2 ps
register clock arrival at SS              412.6 to 454.9 ps (mean 430.2 ps)
macro clock pins at SS                    418.0 to 434.4 ps
early view: clock latency                 383.9 ps (mean of shortest and longest)
========================================= ==========================

The engine's clock tree stage read +20.0 ps of setup at SS, where the build
of the earlier records read +48.6 ps from the same register-transfer code;
that build had kept some stages across script changes, and the difference
was not looked into.

Pin clearance trial
-------------------

``write_abstract_lef -bloat_occupied_layers`` blocks each used layer with
one rectangle over the whole engine, its own M4 pins included. A cut of one
track pitch round each signal pin, and then of two (the kit's M4 spacing
table keeps wide metal 0.072 um from a minimum wire), left the cluster's
router no access point on the engine's clock pin (``DRT-0073`` on all eight
engines; the first in the cluster's route stage, the second in a
``pin_access`` run on the cluster's global route with the engine master's M4
obstruction replaced), while the other 334 pins had one. The clock pin stands
apart from the pins below it. Why the router finds no
access point there was not found; the cut is withdrawn and the abstract is the
writer's, on which the router had reached every pin.

Cluster
-------

========================================= ==========================
figure                                    value
========================================= ==========================
placement: cells, area                    29,254, 5,674 um2 (SLVT 0.0%)
placement: setup, hold at SS              +34.6 ps, -5.0 ps
clock tree: engine latency read           383.9 ps (early slow view)
clock tree: cells added, hold buffers     6,470, 4,154
clock tree: setup at SS, hold at FF       -2.9 ps, +6.7 ps
global route                              no overflow (M6 28.4% used)
global route before repair                setup -9.4 ps, hold -8.2 ps
global route repair: cells added          696
global route, SS                          setup +4.3 ps, hold +20.9 ps
global route, FF                          setup +204.2 ps, hold -1.3 ps
global route: slew and capacitance        no violator
engine clock pins at SS                   621.2 to 703.3 ps after the pin
global route: stage time                  1,324 s
========================================= ==========================

The clock tree stage's report of the taps (``4_cts.taps.rpt``) gives the
same figures under ``ss`` and ``ff``: with both corners loaded it reads one
arrival for both. That is a fault of the report, not yet mended.

Cluster detailed route
----------------------

Twelve threads, with the engine's detailed route (eight threads) beside it
for its whole length. ``-droute_end_iter 2`` runs the iterations 0, 1 and 2.

========= ========== ==========
iteration violations time (min)
========= ========== ==========
0         24,197     about 60
1         7,858      79
2         6,994      45
========= ========== ==========

The stage took 11,836 s and kept ``5_route.odb`` with 6,994 violations
(markers in ``5_route.drc.rpt``): 1,543 of them within 20 um of the west
edge and 4,598 within 40 um of the east edge.

The markers after iteration 1 (``5_route.drc.rpt-1.rpt``) show where the
router has trouble, counted by the x position of their centre in 20 um
slices: 1,743 lie within 20 um of the cluster's west edge (the dispatch span,
15 um wide) and 5,100 within the last 40 um of its east edge (the collector
span, 35 um wide), against 1 to 222 in each channel between engines. By y
they gather between 90 and 110 um, the lower half of the engines' pin band.
By type: end-of-line keep-out (3,233, most on M2 to M4), metal spacing
(1,659), shorts (1,227 and 50 cut shorts), end-of-line spacing (708),
rechecks (535) and cut spacing (446, most on V3 and V4). So the violations are where the nets of all eight engines meet the
dispatch and collector logic in narrow spans at the two ends, not at the
engines' pins in the channels; widening those spans, or spreading that
logic, is the lead for the next floorplan.

Where the pass stood
--------------------

The engine's detailed route went from 17,593 violations after iteration 0 to
2,975, 280, 56, 17 and 15, then 6, 5, 3 and 2 in the stubborn-tile
iterations (10 to 28 minutes each beside the cluster's route); it had not
ended, so the engine has no final layout, views or sign-off run from this
pass, and the cluster's ECO, hold ECO, fill, GDS, extraction, timing and
sign-off stages, which read the routed engine's views and GDS, have not run.
