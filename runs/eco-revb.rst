Revision B ECOs on the earlier routed revision A layouts
========================================================

The ECO stages were run on copies of an earlier pair of routed revision A
databases (the engine's and the cluster's ``6_final.odb``), given to make as
``ENGINE_ECO_START`` and ``CLUSTER_ECO_START``. The final revision A layouts
of the closure runs were not available, so every figure below rests on those
earlier layouts.

Changes
-------

=================== ============================================== ============= =========== ============
level               change                                         new cells     spares used cells taken
                                                                                             out
=================== ============================================== ============= =========== ============
``bfd_engine``      early stop: ``early_stop_off`` on the register 1 flip-flop   5           0
                    beat's gated leaf, and sample's eight loads
                    moved to ``~(sample | early_stop)``
``bfd_cluster``     read-refresh bit: ``refresh_iterations[4:0]``  5 flip-flops, 15          3 (a tie cell
                    on the status FIFO's ungated leaf, the limit   10 gates                  and two
                    bit marked in the FIFO, status bits 25 and 27                            repeaters left
                    split at the port buffers                                                driving nothing)
=================== ============================================== ============= =========== ============

Against the 1% goal of the sign-off configurations, sign-off's ``frozen``
figures on the edited and placed databases (``7_edit.odb``) were 1 cell added
in the engine (0.002% of 44,754 placed cells) and 15 added and 3 removed in
the cluster (0.049% of 36,567), none resized or moved. Fill taken out under
the new cells (13 fill cells in the engine, 107 in the cluster) is not
counted by the table.

The first cluster edit hung the new flip-flops on the leaf of
``u_channel7.chain_status_out[21]``, which lies behind the channel's chain
clock gate. The change script now checks the gate that a leaf lies behind
(``u_sequencer.u_beat_low_gate.u_icg`` in the engine, none in the cluster),
and the flip-flops moved to the status FIFO's write pointer leaf beside the
spares, 0.6 to 31.6 um from their targets instead of 53 to 80 um.

Sign-off and own checks
-----------------------

``signoff run ... --only`` on ``7_edit.odb`` of each level, with the
revision A databases above as the frozen start:

=========================== ============================ ============================================
check                       engine                       cluster
=========================== ============================ ============================================
equiv                       PASS, 6 of 6                 PASS, 6 of 6 (7,879 registers, 1,312 engine
                                                         inputs, 308 outputs)
structure                   PASS                         PASS
placement                   PASS                         PASS
frozen (pins, order,        PASS                         PASS
outline)
goals                       PASS (1 cell, outline)       eco share and outline pass; the bench goals
                                                         fail, since ``--only`` ran no bench
=========================== ============================ ============================================

``flow/eco_check.tcl`` on the same databases passed every check: 56,001 grid
wires and vias and 1,650 clock-tree cells unchanged in the engine (102,287
and 2,275 in the cluster), with 6,124 and 7,887 sinks against 6,123 and
7,882. On the engine it failed once on each damage:

=========== =======================================================================
damage      failure
=========== =======================================================================
grid        ``FAIL grid: 1 supply wires or vias differ`` (missing: VDD via VIA45)
clock       ``FAIL clock_tree: 2 clock-tree cells ...`` (``clkbuf_0_core_clk`` moved)
sink        ``FAIL clock_sinks: 1 sinks of the tree lost or moved to another net``
leaf        ``FAIL new_flop_leaves: 1 new flip-flops not on a leaf net ...``
chain       ``FAIL new_flop_chains: 1 new flip-flops not between one scan source ...``
=========== =======================================================================

The scan shift passed on the netlists written from the edited databases:
engine chains of 764 and 765 flip-flops, the new one in chain 6, and cluster
chains of 7,053 to 7,070 and 332, the five new ones in chain 4. With the new
engine flip-flop's scan input tied to 0 it failed (chain 6 broken).

Routing
-------

A plain detailed route of the engine's 16 touched nets on the edited database
rerouted the whole block (47 minutes of iteration 0 on four threads, 689
violations). Holding the other nets as special wires inside that database
made the router crash while it wrote back the access points of their pins,
and taking their pins and wires off for the route lost the wires of the
45,071 held nets.

The route stage (``flow/eco_route.tcl``) now routes in a scratch session.
It writes the edited database as DEF, and the scratch session
(``flow/eco_scratch_route.tcl``) reads the kit's LEFs and that DEF, makes
every other routed net special with its wire copied into special wires, the
router's patches included, and gives the nets to route their guides from
the edited database. The router then sees the held wiring as fixed metal
and reads no other guides. The stage reads the scratch session's DEF into a
second chip of the edited database, appends each routed net's wire to the
same net of the edited block, and drops that chip. Where the router leaves a
marker between a routed net and a held signal net, that net is routed with
them in the next round, two more rounds at most. Clock nets are always held.

The stage fails when a routed net leaves a pin unjoined (pins, segments and
vias joined where their boxes touch on a layer), when a spliced wire differs
from the scratch route's, or when any other net's wiring in the written
database differs from the edited database's (the raw codes of its wire and
the boxes of its special wires). ``make engine-eco-route-test`` damages a
splice of the last scratch route, and each check failed once:

=========== ============================================================================================
damage      failure
=========== ============================================================================================
held        ``FAIL 7_route (held damaged): held net net4159: wiring differs from the edited database's``
            (a 0.1 um stub added to it)
open        ``FAIL 7_route (open damaged): routed net net4174 is open: 1 of 84 pins not joined``
            ``(u_sequencer._4390_/A)`` (one VIA12 left out)
=========== ============================================================================================

Engine
~~~~~~

The engine ran through make from ``7_edit`` to its timing reports, on three
threads. The route stage took 1,498 s in two rounds, each about 2 minutes of
pin access over every cell and 3 minutes each for iterations 0 and 1, which
still step over the whole die:

===== ================================================ =============================== =============
round nets                                             violations after iterations 0-6 detailed route
===== ================================================ =============================== =============
1     16 touched                                       103, 16, 22, 7, 7, 1, 1         561 s
2     and ``u_syndrome.gen_bank[1].u_bank._3434_``     111, 12, 13, 1, 1, 0            508 s
===== ================================================ =============================== =============

.. code-block:: text

   RESULT 7_route: round 1 leaves markers with held nets, released for the next round: u_syndrome.gen_bank\[1\].u_bank._3434_
   RESULT 7_route scratch: 45070 routed nets held as 1003340 special boxes
   RESULT 7_route_scratch detailed route: 0 violations
   RESULT 7_route: 17 of 17 routed nets join all their pins
   RESULT 7_route: 45073 held nets compared with the edited database, 0 differ

The released net runs on M2 beside the new flip-flop, where a route that
ended after iteration 4 left its end-of-line markers against
``u_sequencer._2635_`` at (53.3, 105.2) um. The final database and GDS
(100.4 MB against 100.3 MB of revision A) followed in 32 s and the
parasitics in 45 s. ``make engine-eco-checks`` passed on
``6_final.odb``, with 56,001 grid wires and vias and 1,650 clock-tree cells
unchanged and the scan shift through all eight chains, and ``make
engine-eco-checks-test`` saw each of its six damages fail.

The router's own count is not the layout's. ``signoff run
signoff/bfd_engine_eco.toml --only routing`` (1,386 s) failed with 17
markers and 3 shorts in its trace, and found no open:

.. code-block:: text

   Short/M2: inst:u_sequencer.early_stop_off_reg and net2668 at 53.163 105.111 um
   Short/M2: net2668 and u_sequencer._2635_ at 53.017 105.183 um
   Short/M2: net4341 and u_syndrome.gen_bank[1].u_bank._1217_ at 53.235 105.255 um
   Corner Spacing/M3: eco_early_stop_off_data and u_syndrome.gen_bank[1].u_bank._3367_ at 55.071 103.079 um
   fail shorts: 3 shorts: eco_early_stop_off_data to net2668 on M2 at 52.821 105.183 um, ...

Three of them lie at the channel buffer macro's edge at (51.6, 85.7) um,
and the same check on revision A (1,390 s) failed on those three alone, with
no short in its trace. The other 14 are the change's.
Six are M2 shorts at the new flip-flop, which the edit placed on fill under
the M2 wires of four held nets (``net2668``, ``net3700``,
``u_bank._3435_``, ``u_bank._1217_``): the cell's M2 obstructions meet
them, and so do the routed wires at its pins. Eight are corner-spacing
markers on M2 and M3 between routed and held nets. The scratch router reports
none of them, since it does not check held metal against a new cell (both
are fixed) and it appears to hold routed wires to fewer rules against
special wires than against ordinary ones. The stage should therefore run the
router's checker (``drt::check_drc``) around the routed nets and the new
cells of the spliced database, where every net is ordinary, and route the
held nets in its markers in the next round, and the edit should not place a
cell with M2 shapes under held M2 wires. The first is now in the stage (see
"Check of the spliced layout" below); the second is not. A trial
``drt::check_drc`` on ``7_route.odb`` over the box of the routed nets' cells
(15.3 to 96.1 um by 45.4 to 130.4 um) took 425 s on three threads and found
218 markers, of which exactly these 14 name a routed net or the new cell.
The other 204 name held nets and macros alone.

Timing, with revision A extracted and timed again by the same scripts:

======================= ======================== ========================
figure (``6_timing_*``) revision A               revision B
======================= ======================== ========================
func, SS: setup, hold   +17.5 ps, +19.4 ps       +22.1 ps, +19.4 ps
func, FF: setup, hold   +204.1 ps, +7.3 ps       +206.0 ps, +7.3 ps
shift, SS: hold         +31.3 ps                 +31.3 ps
shift, FF: hold         +8.6 ps                  +8.6 ps
======================= ======================== ========================

The worst SS path is the same in both, from ``ld_data[47]`` into
``load_data[47]_reg``. Its port budget is taken at the mean clock arrival,
which the new flip-flop moved, so the 4.6 ps are no gain of the route.

Cluster
~~~~~~~

The cluster's revision A abstract of the engine, stored with the earlier
layouts, predates the whole-outline obstructions (they reach 158.033 um), so
the gate between the engine's revision A and B abstracts stopped the
cluster. The revision A abstract was written again from the same engine
layout with the current ``flow/abstract.tcl`` and then equalled revision B's
from ``MACRO`` on. Note that the cluster's database still holds the older
engine abstract.

The cluster ran through make from ``7_edit`` to its timing reports, on three
threads. The route stage took 3,077 s in two rounds, each about 4 minutes of
pin access and 8 to 11 minutes each for iterations 0 and 1:

===== ========================================== =============================== =============
round nets                                       violations after iterations 0-5 detailed route
===== ========================================== =============================== =============
1     55 touched                                 85, 17, 10, 4, 4, 4             1,331 s
2     and ``status_push``, ``u_channel7._467_``  81, 15, 5, 0                    1,098 s
===== ========================================== =============================== =============

.. code-block:: text

   RESULT 7_route scratch: 37526 routed nets held as 749065 special boxes
   RESULT 7_route_scratch detailed route: 0 violations
   RESULT 7_route: 57 of 57 routed nets join all their pins
   RESULT 7_route: 37601 held nets compared with the edited database, 0 differ

The final database and GDS (194.0 MB) took 55 s, the parasitics 29 s.
``make cluster-eco-checks`` passed: 102,287 grid wires and vias and 2,275
clock-tree cells unchanged, the five new flip-flops on a leaf and in chain 4,
and the scan shift through all nine chains. Timing, with revision A
extracted and timed again by the same scripts:

======================= ======================== ========================
figure (``6_timing_*``) revision A               revision B
======================= ======================== ========================
func, SS: setup, hold   +54.3 ps, +21.8 ps       -2.8 ps, +21.2 ps
func, FF: setup, hold   +224.6 ps, -2.6 ps       +224.5 ps, -2.6 ps
shift, SS: hold         +35.0 ps                 +35.0 ps
shift, FF: hold         +5.2 ps                  +5.2 ps
======================= ======================== ========================

The SS setup miss runs from ``u_channel7.reset_out_n_reg`` into the clock
gate of ``u_data_fifo.entry[14]``. The change takes the inverted reset for
five gates at x = 1,380 um from that register's output at x = 1,215 um, so
the net ``u_channel7._67_`` grew from 0.3 to 20.2 fF of wire and the
register's clock-to-output from 75.7 to 191.9 ps. The route made that wire
as the edit asked; the edit should take the reset from a source near the
new gates or buffer it. The FF hold miss at ``in_tready`` is revision A's.

Not run
-------

Sign-off's timing, DRC and LVS on revision B, and its routing check on the
cluster, whose new cells were placed on fill in the same way; the route test
on damaged splices of the cluster (the engine's covers the same script). Each round of the route still steps the
router's iterations 0 and 1 over the whole die, which is most of its time.

Check of the spliced layout
---------------------------

The route stage now splices the scratch route back after every round and
runs the router's checker (``drt::check_drc``) over the box of the routed
nets' guides and cells, 1 um wider, where every net is ordinary again. Held
signal nets in a marker with a routed net, or with a cell that has a pin on
a routed net, are routed in the next round, as are those in the scratch
router's own markers. The stage was first used by the engine's slew ECO of
revision A (``runs/engine-closure.rst``), where sign-off's routing check had
found 20 corner-spacing markers between routed and held nets and its DRC 3
of rule M3.S.6 at them:

.. code-block:: text

   RESULT 5_slew: round 1 checked over (1.2 -0.4) to (101.3 112.2) um, 19 held nets in markers with routed nets or their cells
   RESULT 5_slew: round 2 routes 121 nets
   RESULT 5_slew: round 2 checked over (1.2 -0.4) to (101.3 112.2) um, 0 held nets in markers with routed nets or their cells
   RESULT 5_slew: 121 of 121 routed nets join all their pins
   RESULT 5_slew: 45680 held nets compared with the edited database, 0 differ

Each check took about two minutes there, and each round about 15 minutes on
four threads. The revision B stages were run again on the final revision A
engine with it; their figures are in the engine's revision B section below
where they were made.

Engine revision B on the final revision A engine
------------------------------------------------

``make engine-eco-timing engine-eco-views`` on the engine's revision A
layout after the slew ECO (``build/bfd_engine/6_final.odb``), with the route
checked in one session (before the fix above).

The edit first stopped on the new layout::

    Error: eco_revb.tcl, 21 ECO: repeater place4380 feeds scan inputs and logic alike

Placement repair had put a buffer on ``u_sequencer.sample_reg``'s net that
drives both scan inputs and logic. The edit now leaves such a buffer with its
scan loads and moves its other loads to the new net, as for any other load.
The edit then took 29 s (1 flip-flop added, 5 spares used, 17 nets touched,
13 fill cells taken out) and the route 1,790 s in two rounds: the check of
round 1 released 10 held nets (``all_zero``, ``load_data[16]``, ...), round 2
routed 27 nets to 0 router violations, and 45,780 held nets were unchanged.
Round 2's check saw the first round's layout, so it is not a check of the
final wiring.

Extracted timing of revision B (``6_timing_*``):

======================= =========================
figure                  revision B
======================= =========================
func, SS: setup, hold   -63.3 ps (TNS -708.8 ps), +20.3 ps
func, FF: setup, hold   +209.5 ps, +5.6 ps
shift, SS: hold         +31.2 ps
shift, FF: hold         +7.8 ps
======================= =========================

The setup miss is the edit's: ``u_syndrome.all_zero_reg`` through the spares
``spare_8`` (NOR2x1) and ``spare_5`` (NAND2x1) to ``spare_23`` (AO22x1),
which now drives the eight logic loads of the sample net itself (9.6 fF,
153 ps of slew) into ``u_sequencer.row_select[9]_reg``. On the earlier layout
the buffer had moved with the loads. The AO22 needs a buffer, or a larger
spare, ahead of those loads. No sign-off run was made on revision B.

A repeater for the moved logic loads
------------------------------------

The edit now gives the logic loads of such a buffer a repeater of the
buffer's own size on the new net. Run on the engine's final layout made from
the slew ECO's route (``flow/eco_revb.tcl`` alone, 23 s):

.. code-block:: text

   ECO place4380_logic: new BUFx2_ASAP7_75t_L
   ECO place4380: repeater keeps its scan loads, its other loads move to eco_place4380_logic (BUFx2_ASAP7_75t_L on eco_early_stop_sample)
   ECO early_stop_sample: spare spare_23 (AO22x1_ASAP7_75t_R)
   ECO placed eco_place4380_logic_gate (BUFx2_ASAP7_75t_L) at (34.452, 105.300) um, 0.05 um from its target, on 3 fill cells
   RESULT eco revision B: 2 cells added, 5 spares used, 18 nets touched (11 with wires taken off), 16 fill cells taken out, -14 instances in all

The spare AO22 now drives one BUFx2 input in place of eight loads.

Revision B on the signed-off engine
-----------------------------------

``make engine-eco-timing`` on the engine's final layout of its eleventh
whole run (revision A, SIGNOFF PASS): the edit as above (29 s), and the
touched nets' route in three rounds (2,532 s on four threads), whose
checks each ran in a session of their own:

.. code-block:: text

   RESULT 7_route: round 1 routes 18 nets
   RESULT 7_route: round 1 checked over (23.5 98.8) to (95.8 158.7) um, 8 held nets in markers with routed nets or their cells
   RESULT 7_route: round 2 routes 26 nets
   RESULT 7_route: round 2 checked over (13.2 68.0) to (95.8 158.7) um, 4 held nets in markers with routed nets or their cells
   RESULT 7_route: round 3 routes 30 nets
   RESULT 7_route: round 3 checked over (13.2 67.8) to (95.8 158.7) um, 0 held nets in markers with routed nets or their cells
   RESULT 7_route: 30 of 30 routed nets join all their pins
   RESULT 7_route: 45778 held nets compared with the edited database, 0 differ

Here the rounds ended with no held net in a marker. Extracted timing
(``6_timing_*``):

======================= ========================== ==========================
figure                  revision B, ninth run's    revision B, eleventh
                        engine                     run's engine, repeater
======================= ========================== ==========================
func, SS: setup, hold   -63.3 ps (TNS -708.8 ps),  +11.8 ps, +22.1 ps
                        +20.3 ps
func, FF: setup, hold   +209.5 ps, +5.6 ps         +210.1 ps, +5.1 ps
shift, SS: hold         +31.2 ps                   +31.2 ps
======================= ========================== ==========================

The worst setup path at SS is still the edit's, from
``u_syndrome.all_zero_reg`` through the spares to
``u_sequencer.row_select[9]_reg``; revision A's worst on the same layout is
+50.4 ps.

The cluster's edit takes the inverted reset for its five new gates through
a BUFx4f beside ``u_channel7.reset_out_n_reg``, so that the register no
longer drives the 165 um wire itself. That edit has not been run since: the
cluster has no final revision-A layout from its rebuilt route.

Sign-off of the engine's revision B
-----------------------------------

``signoff run signoff/bfd_engine_eco.toml -j 12 --record`` on that layout
(its [frozen] start is the signed-off revision-A database):

.. code-block:: text

   figures: die_area_um2=25549 core_area_um2=24186 cell_area_um2=6548.4 wire_length_um=3.3644e+05 power_mw=54.203
            period_ns=1 setup_slack_ns=0.01178 hold_slack_ns=0.005109 timed_endpoints=26478 exceptions=4
            excepted_endpoints=0 eco_cells_changed_pct=0.0043906
   SIGNOFF FAIL bfd_engine_eco (not signed off): 26 passed; failed: gatesim, size, equiv; not applicable: antenna,
            rebuilt, levels, faults, record

Routing, DRC, LVS, IR drop, timing, frozen and the goals passed; the ECO
changed 0.0044% of the engine's cells. The three failures were the build's:
"files.synth: there is no file build/bfd_engine_eco/1_synth.v", revision
B's synthesis netlist, which ``make signoff-eco-engine`` did not ask for.
The target now builds it first (``flow/signoff.mk``, and likewise for the
cluster). Built (121 s) and run alone
(``--only size,equiv,gatesim``), the three passed: size 2 of 2, equiv 6 of
6 (with scan_en = 0), gatesim 22 of 22, 41,137 cells in synthesis.

The whole run again, with the netlist built (``-j 14 --record``, the same
layout):

.. code-block:: text

   figures: synth_cells=41137 die_area_um2=25549 core_area_um2=24186 cell_area_um2=6548.4 wire_length_um=3.3644e+05
            power_mw=54.203 period_ns=1 setup_slack_ns=0.01178 hold_slack_ns=0.005109 timed_endpoints=26478
            exceptions=4 excepted_endpoints=0 eco_cells_changed_pct=0.0043906
   SIGNOFF PASS bfd_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The engine's revision B is signed off on this layout. The project's own
revision B checks then ran on it (``make engine-eco-checks``, against the
signed-off revision-A database), and all passed:

.. code-block:: text

   grid: 56001 wires and vias before, 56001 after                      PASS grid
   clock tree: 1677 cells and 6126 sinks before, 1677 cells and 6127 sinks after
                                                                       PASS clock_tree, clock_sinks
   new flip-flops: u_sequencer.early_stop_off_reg                      PASS new_flop_leaves, new_flop_chains
   scan shift bfd_engine revision B PASS: 8 chains shift, lengths 764, 765, 764, 765, 765, 764, 766, 765 (98 s)

The cluster's revision B on the cluster's second whole run's layout
--------------------------------------------------------------------

A trial of the cluster's stages on an earlier cluster layout (the first
whole run's, whose fences reached the engines' pin edges) placed one new
gate, ``refresh_differs_4`` (XOR2), 0.76 um from engine 7's pin edge, and
its touched-net route ended with three nets open there
(``u_engine7/ld_kind[1]`` and two channel 7 inputs, ``rs_data[1022]`` and
``rs_data[1018]``, whose nets had been released in the earlier rounds). The
edit now takes fill only inside the floorplan's fences at the cluster
(``eco_cells_in_fences``), which stop 2 um short of each pin edge.

On the cluster's current final layout (``make cluster-eco-timing
cluster-eco-views``, its start that layout's ``6_final.odb``):

.. code-block:: text

   ECO: 470570 of 555992 fill cells lie inside the 9 fences
   ECO placed eco_refresh_differs_4_gate (XOR2x1_ASAP7_75t_R) at (1217.268, 61.290) um, 80.41 um from its target
   RESULT eco revision B: 16 cells added, 15 spares used, 56 nets touched (25 with wires taken off),
          111 fill cells taken out, -98 instances in all
   RESULT 7_route: round 1 leaves markers with held nets, released for the next round: net8190, net6147,
          u_data_fifo._4085_, u_data_fifo._4920_, u_status_fifo._400_, u_status_fifo._11_
   RESULT 7_route: round 2 leaves markers with held nets, released for the next round: u_channel7._457_
   RESULT 7_route: round 3 checked over (1208.1 1.2) to (1425.5 163.0) um, 2 held nets in markers with routed
          nets or their cells
   RESULT 7_route: 63 of 63 routed nets join all their pins
   RESULT 7_route: 37782 held nets compared with the edited database, 0 differ

The edit took 102 s and the touched-net route 6,407 s on three threads
(three rounds, beside the revision-A sign-off run). Round 3 still left two
held nets in markers with the routed ones; the route has no more rounds.
Timing of the final layout, one session a mode and corner:

.. code-block:: text

   func ss  setup WNS 8.5 ps, hold WNS 23.9 ps        func ff  setup WNS 275.0 ps, hold WNS 5.0 ps
   shift ss setup WNS 364.3 ps, hold WNS 35.5 ps      shift ff setup WNS 728.4 ps, hold WNS -5.5 ps (TNS -7.3 ps)

The shift-mode hold miss at FF is revision A's (the same two input paths).

The project's own revision B checks on that layout (``make
cluster-eco-checks``, against the cluster's revision-A final database):

.. code-block:: text

   grid: 79171 wires and vias before, 79171 after                      PASS grid
   clock tree: 2239 cells and 7882 sinks before, 2239 cells and 7887 sinks after
                                                                       PASS clock_tree, clock_sinks
   new flip-flops: refresh_iterations[0]_reg to refresh_iterations[4]_reg
                                                                       PASS new_flop_leaves, new_flop_chains
   scan shift bfd_cluster revision B PASS: 9 chains shift, lengths 7053, 7066, 7053, 7062, 7061, 7053, 7069,
                                           7070, 332 (240 s)

Chain 1 holds the five new flip-flops, and chain 6 the eight engines' new
flip-flop, one in each engine's chain 6.

Sign-off of the cluster's revision B
------------------------------------

``signoff run signoff/bfd_cluster_eco.toml -j 14 --out
build/signoff/bfd_cluster_eco --record`` on that layout:

.. code-block:: text

   figures: bench_throughput_mbyte_s=14610 bench_mean_iterations_x100=416 bench_lanes=64 synth_cells=23446
            die_area_um2=2.3426e+05 core_area_um2=2.274e+05 cell_area_um2=6640.1 wire_length_um=7.4222e+05
            period_ns=1 setup_slack_ns=0.008471 hold_slack_ns=0.004986 timed_endpoints=34779 exceptions=21
            excepted_endpoints=3213 max_delays_ns=4.25 throughput_per_64_lanes_mbyte_s=14610 eco_cells_changed_pct=0.0
   SIGNOFF FAIL bfd_cluster_eco (not signed off): 23 passed; failed: routing, power, ir, drc, lvs, parasitics,
            electrical; not applicable: antenna, rebuilt, faults, record

Frozen, goals, slack and clocks pass. Beyond revision A's misses, the ECO
adds three routing markers (a short beside the new flip-flops and two M3
corner spacings, which are also the two new DRC markers, M3.S.6) and one
LVS short. The slew check finds 136 pins over the limit at SS, among them
``spare_7/A`` (653.4 ps) and ``u_channel7._1043_/Y`` (617.5 ps): the edit
joins channel 7's registers to spares beside the status FIFO, about 165 um
east, with no repeater on those wires. Parasitics, power and IR drop fail
on the five new flip-flops: the run's timing reads every net on them as
unannotated and stops its power analysis with "the parasitics do not fit
the layout (net refresh_iterations\[3\]_reg not found)". The project's own
SPEF holds those nets with every pin joined, and a plain OpenSTA session
with the same netlist and SPEF reported none of their drivers as
unannotated; the difference was not traced. The new flip-flops are named
``refresh_iterations[k]_reg`` at the top level.

Cluster revision B on the third run's layout: repeaters and escaped names
-------------------------------------------------------------------------

Two changes to the cluster's edit, from the first sign-off run's misses:

- The five new flip-flops are named with the escaped brackets that every
  register brought by the netlist carries in the database
  (``refresh_iterations\[k\]_reg``, as in
  ``u_channel7.load_kind_out\[0\]_reg``). The first run's flip-flops,
  named with bare brackets, were the only instances that the sign-off
  run's timing did not find under the parasitics' escaped names.
- Repeaters (``eco_repeat_distance`` in the cluster's revision B settings):
  the loads of a touched net that lie more than 80 um from its driver, on
  a wire that the edit makes, move to a BUFx12f beside the driver, whose
  net gets the crossing rule. The edit's gates stand beside the status
  FIFO, about 165 um east of the channel 7 registers that they read,
  across engine 7. The reset buffer of the first edit, which the
  placement had put at the far end, is replaced by such a repeater.

On the third run's revision-A layout:

.. code-block:: text

   RESULT eco revision B: 17 repeaters
   RESULT eco revision B: 32 cells added, 15 spares used, 72 nets touched (25 with wires taken off),
          260 fill cells taken out, -231 instances in all
   RESULT 7_route: round 1 leaves markers with held nets, released for the next round: net7308,
          u_data_fifo._773_, net6147, u_data_fifo._4085_, u_data_fifo._4920_, u_status_fifo._400_, u_status_fifo._11_
   RESULT 7_route: round 2 leaves markers with held nets, released for the next round: u_channel7._137_,
          u_channel7._457_, net8190
   RESULT 7_route: round 3 checked over (1208.0 1.2) to (1425.5 163.0) um, 1 held nets in markers with routed
          nets or their cells
   RESULT 7_route: 82 of 82 routed nets join all their pins
   RESULT 7_route: 37779 held nets compared with the edited database, 0 differ

The touched-net route took 7,673 s on five threads, beside revision A's
sign-off run on ten. Timing of the final layout:

.. code-block:: text

   func ss  setup WNS 8.5 ps, hold WNS 24.0 ps        func ff  setup WNS 274.9 ps, hold WNS 0.6 ps
   shift ss setup WNS 364.2 ps, hold WNS 35.5 ps      shift ff setup WNS 791.9 ps, hold WNS -5.5 ps (TNS -7.3 ps)

Hold at FF in the functional mode is +0.6 ps, from
``u_channel7.reset_out_n_reg`` through its repeater to
``refresh_iterations[1]_reg``: the repeater and the wider wire make the
reset path faster than it was (+5.0 ps in the first build). It meets
hold, but inside the 4 to 6 ps that flat timing costs a block's paths.
The shift-mode miss at FF is revision A's (the same two input paths).

The revision B checks of the project on that layout (``make
cluster-eco-checks``): grid, clock tree, clock sinks, new flip-flops on a
leaf and in a chain pass, and the scan shift passes on all nine chains
(7,053, 7,066, 7,053, 7,062, 7,061, 7,053, 7,069, 7,070 and 332 flops,
217 s).

A whole sign-off run of this revision did not fit in the session after
revision A's. A run of the checks that the changes aim at, without DRC
(``signoff run signoff/bfd_cluster_eco.toml -j 10 --out
build/signoff/bfd_cluster_eco-part --only
frozen,goals,parasitics,power,ir,electrical,slack,clocks,routing,lvs,equiv,grid``;
a run with ``--only`` is no sign-off):

.. code-block:: text

   SIGNOFF FAIL bfd_cluster_eco (not signed off): 5 passed; failed: power, ir, parasitics, goals;
            open: routing, lvs, electrical; not run: lock, design, bench, coverage, mutants, ...

============================ ======================================= =======================================
item                         first run                               this run (checks named above)
============================ ======================================= =======================================
parasitics                   13 nets unannotated on the new flops    passes (fails only on its pending row)
power                        stopped (name not found)                passes (fails only on its pending row)
IR drop, VDD                 stopped                                 2.45% (revision A: 2.41%)
slew at SS                   136 pins, worst 653.4 ps (spare_7/A)    96 pins, all revision A's crossing pins
routing check                140 rules, 26 shorts                    13 rules (revision A's 10, two corner
                                                                     spacings in channel 7, one short)
LVS                          25 shorts                               1 short (beside the new flip-flops)
frozen, slack, clocks, equiv passes                                  passes
goals                        passes                                  not judged: the run measured no bench,
                                                                     size or cell figures (``--only``)
============================ ======================================= =======================================

The short between ``net5716`` and the clock net
``clknet_1_1__leaf_u_status_fifo.entry[2].low_clk`` at (1,383.6, 48.0) um
stood in the first run too: it lies beside the new flip-flops, where the
scratch router does not check held metal against new cells. The two new
corner spacings lie beside the repeaters in channel 7.

``make handoff-cluster-a handoff-cluster-b`` then wrote both revisions'
hand-off views from these layouts (9 files each, each Liberty corner in a
session of its own).
