Cluster closure, combined flow
==============================

The cluster was built again from synthesis on the new engine's early views,
with the fixes of three separate trials together: the grid's straps placed
from the engines' positions and kept 4 um clear of their pin edges, fences
short of the pin edges and one site of padding at global placement
(``cluster-grid``); the scan outputs gated with ``test_mode``, the crossing
rule on M6 and the folded clock spine (``cluster-timing``); and the spine
cells fixed through the repairs with the return spine raised by 26 um (last
part of ``cluster-timing``). Each had been judged alone at global route, on
copies of the previous build.

================================= ============== ============== ============== ==============
global route after repair         previous build lock, folded    + spine held,  + spine rows
                                                 spine           return raised  put back
================================= ============== ============== ============== ==============
setup WNS at SS                   +47.3 ps       -4.1 ps        +4.9 ps        -20.0 ps
hold WNS at SS                    +18.2 ps       +17.4 ps       +18.7 ps       +26.5 ps
hold WNS at FF                    +7.0 ps        -34.1 ps       -38.1 ps       +7.7 ps
worst clock slew (spine)          n/a            420.4 ps       293.9 ps       162.2 ps
held nets' guides off M6          n/a            n/a            604.2 um       319.8 um
crossing nets over 256 ps         n/a            10             22             20
overflow                          0              0              0              0
cells added in repair             n/a            1,656          905            679
================================= ============== ============== ============== ==============

Placement reached +8.2 ps at SS (29,241 cells, 5,656 um2), the clock tree
+21.8 ps setup at SS and +5.8 ps hold at FF, as in the trials.

In the combined run the first global route already takes 604 um of the 14
spine and return-spine nets off M6 (320 um in the trial alone, all of it via
stacks and drops to the taps), so ``spine_3``, ``spine_6`` and ``spine_7``
see 284 to 294 ps of slew, and the channels' clocks part: the worst hold
path at FF runs from ``u_channel5.ready_out[4]_reg`` to
``u_channel6.ready_out[4]_reg`` (-38.1 ps). The global router's overflow rounds had ripped up
three hops (``clknet_spine_2``, ``_5``, ``_6``) and given their rows' tracks to
other nets (``cluster-timing``, section on the spine rows). The stage now
routes such hops again on their rows, with the nets beside them, after the
first global route. Run in this build from the same clock tree database, it
gave the last column, the same figures as on the copy where it was written:
the spine back on M6 (the 319.8 um left are via stacks and drops to the taps)
and hold met at both corners. Setup at SS now misses by 20.0 ps (TNS
-289.7 ps) on input ports into ``u_dispatch.beat_data`` (worst
``in_tdata[241]``): the input budget counts from the mean register arrival,
which the broken spine had moved 170 ps later. That input class is the next
fix before the detailed route, which has not been started.

Detailed route, first piece
---------------------------

The main build's detailed route started from the global route with the
dispatch input fix (``runs/cluster-timing.rst``), on eight threads beside the
engine's ECO and sign-off runs. Its first piece (iterations 0 to 2) took
14,021 s and wrote ``5_route.part1.odb``:

========= ====================== ======================
iteration this route             first whole run's route
                                 (12 threads)
========= ====================== ======================
0         12,551 (89 min)        22,734 (24 min)
1         2,055 (112 min)        7,410 (33 min)
2         1,297 (27 min)         6,287 (18 min)
========= ====================== ======================

The counts are the router's own. After iteration 2, 1,139 of the 1,297
markers lie in the collector's span (east of x = 1,382 um), 50 in the
dispatch span, 49 in the channels and 59 over the engines; 264 are
end-of-line keep-outs on M2, 152 and 118 metal spacing on M3 and M2, and 125
shorts on M2 and M3. The earlier route had 973 of 1,365 markers in the
collector's span after the hold ECO's iteration, so the padding there has not
lowered that region's count at this point.

Detailed route, continued pieces
--------------------------------

The second piece, as first written, called ``detailed_route`` again on the
first piece's database. The router then starts its schedule at iteration 0,
and on a layout whose nets all have wires it runs iterations 0 to 2 in its
incremental mode: each visits every tile of the die, routes only nets
without wires and checks the rest. The first such iteration of that piece
had reached 90% after 89 minutes on eight threads, with 1,053 markers found
so far, when the session ended; two more of the same kind were to follow
before any repair.

A continued piece now runs the router in single steps (``route_continue``
in ``flow/droute.tcl``): one incremental sweep that finds the markers, then
the router's own iterations from where the piece before it ended, with the
sizes, costs and rip-up modes of its built-in schedule, ending early when
no marker is left. The second piece was started again this way from
``5_route.part1.odb`` (the same database as before):

.. code-block:: text

   ROUTE piece 2 from 5_route.part1.odb to 5_route.part2.odb, iterations 3 to 12
   ROUTE piece 2: 5_route.part1.odb ends with 1297 markers
   [INFO DRT-0199]   Number of violations = 1225.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     V5     M6     V6
   CutSpcTbl            0      0      0      0     23      0      6      3      0     29
   EOL                  0     50      0     21      0     10      0      0      0      0
   Metal Spacing      121    322      0    127      0     19      0      0      6      0
   Short                0     52      2     63      0      4      0      0      0      0
   eolKeepOut           0    264      0     69      0     34      0      0      0      0
   [INFO DRT-0267] cpu time = 10:17:14, elapsed time = 01:19:10, ...
   RESULT 5_route.part2 sweep of the routed nets: 1225 violations

The sweep took 79 minutes on eight threads. The first repair iteration
(iteration 3, rip-up around markers) then went at about 6.5 minutes for
each tenth of the die: above 100 markers the router's repair iterations
visit every tile, as its sweep does, and only below 100 does it turn to
tiles along the marked nets' guides. Ten iterations of that kind would take
about ten hours, more than the session had left, and a piece writes its
database only when it ends. The piece was stopped and the pieces were
made shorter (``route_piece_iterations {3 2}``: iterations 0 to 2, then 3
and 4, then the rest), so that each continued piece, its sweep included,
ends within about three and a half hours with a database to go on from.


The second piece, in this form, ran to its end (``5_route2.log``, 18,408 s
on eight threads, at nice 19 beside the engine's runs for part of it):

.. code-block:: text

   RESULT 5_route.part2 sweep of the routed nets: 1225 violations
   [INFO DRT-0267] cpu time = 13:13:36, elapsed time = 03:12:03, memory = 11370.00 (MB), peak = 13282.27 (MB)
   RESULT 5_route.part2 iteration 3 (schedule row 7  0  8 1S 1M  2S 0.950 0): 95 violations
   [INFO DRT-0267] cpu time = 00:29:16, elapsed time = 00:22:27, memory = 11370.31 (MB), peak = 14040.25 (MB)
   RESULT 5_route.part2 iteration 4 (schedule row 7 -1  8 1S 1M  2S 0.950 0): 52 violations

Iteration 3 visited the whole die (3 h 12 min); iteration 4, below the
router's threshold of 100, visited only the marked tiles (22 min). Of the
52 markers left:

* 26 are cut spacing between two V6 cuts of one net, ``net4457`` (a
  channel 2 net from the repeater ``wire4467``), which runs 160 um along the
  die's top edge at y = 162.4 um over engine 1 and steps between two
  neighbouring M6 tracks at each M7 track that it meets, with the vias of
  each step 64 nm apart;
* 6 lie on the crossing-rule net ``net5442`` at y = 44.7 um (M6 spacing and
  V6 cut spacing at three M7 tracks, x = 715 to 747 um);
* 20 lie in the collector's span (x = 1,399 to 1,416 um), spacing, shorts
  and rechecks on M2 to M4, 14 of them at one spot (1,407, 60.8 um).

The last piece was then started from ``5_route.part2.odb`` (iterations 5
to 33). Its sweep, in a fresh router session, had found 160 markers at 70%
of the die after 67 minutes, more than the 52 with which the second piece
had ended, so its first repair iteration would again have visited the whole
die. It was stopped there. The cluster's route now ends with the second
piece (``route_end_iteration 4`` in its route settings): the last piece
writes that piece's database as it is, with its markers, and sign-off
reports them. The hold ECO routes its cells' nets in one incremental
iteration 0 on fourteen threads (``route_eco_iterations {}``), which checks
the other nets and leaves the markers that it finds, since a continued
route's iteration 3 would also visit the whole die above 100 markers.

Routing the cluster to zero markers stays open. What this run showed: the
repair iterations below 100 markers are short (22 minutes for iteration 4),
but every new router session must first sweep the whole die (79 minutes on
eight threads), and such a sweep counts markers that the session before it
did not report.

ECO stages, final layout and timing on the ended route
------------------------------------------------------

From ``5_route.odb`` (the second piece's database, 52 router markers):

.. code-block:: text

   5_eco   RESULT eco setup round 1: 18 cells one flavour faster, WNS 8.9 ps at SS
           RESULT eco: 231 drivers swapped to a faster flavour, 93 slew or capacitance violators left at SS
   5_hold  RESULT before hold ECO ff setup WNS 275.2 ps, TNS 0.0 ps, hold WNS -29.9 ps
           RESULT slower flavours ff setup WNS 275.2 ps, TNS 0.0 ps, hold WNS -22.8 ps
           RESULT hold ECO: 183 cells given a slower flavour, 81 endpoints still under the margin
           RESULT hold ECO: 81 hold cells inserted, 0 endpoints still under the margin
           RESULT 5_hold detailed route: 298 violations     (iteration 0, 58 min on fourteen threads)
   6_timing_func_ss    setup WNS 8.9 ps, hold WNS 23.2 ps
   6_timing_func_ff    setup WNS 275.2 ps, hold WNS 5.0 ps
   6_timing_shift_ss   setup WNS 364.3 ps, hold WNS 35.5 ps
   6_timing_shift_ff   setup WNS 804.8 ps, hold WNS -5.5 ps (TNS -7.3 ps): scan_in[0] to
                       u_dispatch.buffer_count[13]_reg, and in_tvalid at -1.8 ps

The 93 slew violators at SS are the far ends of the crossing wires (worst
``wire3391/A``, 408.1 ps against 320 ps), the class of the first whole
run's slew row: the crossing rule on M6 has not brought them under the
limit. The hold ECO's iteration 0, a fresh router session, counted 298
markers against the 52 that the second piece ended with: 164 of them M2
spacing, 140 in the channels and 120 in the collector's span. The hold ECO
times the flow's constraints (the functional mode with the shift enable and
test mode free); timed with the shift mode's own constraints, the two input
paths above miss hold at FF. Why they differ between the two was not
traced.

Second whole sign-off run
-------------------------

``signoff run signoff/bfd_cluster.toml -j 14 --out build/signoff/bfd_cluster
--record`` on that final layout, with the engine's signed-off views (5,115 s
in its DRC check, the longest; about 85 minutes in all):

.. code-block:: text

   figures: bench_throughput_mbyte_s=13288 bench_mean_iterations_x100=416 bench_lanes=64 synth_cells=23402
            die_area_um2=2.3426e+05 core_area_um2=2.274e+05 cell_area_um2=6637.2 wire_length_um=7.3832e+05
            power_mw=453.67 period_ns=1 setup_slack_ns=0.008912 hold_slack_ns=0.004986 timed_endpoints=34757
            exceptions=21 excepted_endpoints=3213 max_delays_ns=4.25 throughput_per_64_lanes_mbyte_s=13288
   SIGNOFF FAIL bfd_cluster (not signed off): 21 passed; failed: macros, routing, ir, slack, clocks, electrical;
            open: drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

Against the first whole run:

============================ ======================================= =======================================
item                         first whole run                         this run
============================ ======================================= =======================================
setup, hold                  +54.3 ps SS, -2.6 ps FF (``in_tready``) +8.9 ps SS, +5.0 ps FF: slack passes
port-register clock skew     54.2 / 102.0 / 128.8 ps (SS/TT/FF)      passes
scan-out port buffers        missing on the nine ``scan_out`` ports  passes
engine abstract in database  early one (obstructions to 157.68 um)   passes (views identical)
LVS                          70 shorts, VDD and VSS joined           24 shorts, supplies apart
DRC (windows drawn)          189 markers in six rules                8 markers in two rules (M6.AUX.3 6,
                                                                     V6.S.1-2-3 2), all on ``net5442``
routing check                1,365 router markers                    137 rule violations and 25 shorts
slew at SS                   88 pins, worst 391.8 ps                 93 pins, worst 408.1 ps
IR drop, VDD                 1.29%                                   2.41% (16.9 mV in the channel between
                                                                     engines 3 and 4)
============================ ======================================= =======================================

The four checks that failed only on their pending rows (macros, slack,
clocks, and the port buffers in electrical) pass: their rows are gone from
``signoff/pending``. Of the routing check's 137 violations, 74 lie in
channel 5, where the hold ECO put its cells among the channel's wiring and
routed them in a single incremental iteration; only 4 lie in the
collector's span, which held 973 of the first run's markers. The other 58
are on two nets: ``net4457``'s steps along the top edge (26 V6 cut
spacings) and the crossing-rule net ``net5442`` (28 non-rectangular M6
shapes and 4 M6 spacings), which also holds all eight DRC markers. The IR
drop rose from 1.29% to 2.41% with the rebuilt grid; its cause has not
been traced.

The project's own checks on that layout: ``scripts/flat_timing.py`` (the
cluster flat with its eight engines, each with its own parasitics) passes
in both modes at both corners (functional: setup +8.9 ps at SS, hold +17.6
ps at SS and +3.1 ps at FF; shift: setup +364.3 ps at SS, hold +3.1 ps at
FF), so the flat-timing row is gone from ``signoff/pending``.
``scripts/scan_shift.py`` first failed on every chain: its trace stopped at
the test-mode gate that now stands at each chain's end. It now passes
through an AND gate whose other inputs the shift holds high, and all nine
chains trace and shift (7,053, 7,061, 7,053, 7,062, 7,061, 7,053, 7,061,
7,070 and 332 flops); with chain 3 cut (``--break-chain 3``) it fails, as
it should.

Hold ECO routed alone, on the ended route
-----------------------------------------

The second whole run's routing misses came mostly from the hold ECO's
route: one incremental iteration of the whole cluster (58 minutes on
fourteen threads) that found 298 markers and repaired none, leaving 74
violations and most of the 25 shorts among the 81 hold cells in channel 5.
The hold ECO's nets now go to the scratch route that the revision B ECOs
use (``flow/eco_route.tcl``): every other net held as fixed metal, rounds
to iteration 6, and held signal nets that share a marker with a routed net
released into the next round. The signal nets named in the markers that
the detailed route ended with (``5_route.drc.rpt``, now kept from the
second piece when the route ends there) are routed again with them:
``net4457``, ``net5442``, ``net5682``, ``net5685``, ``net5711``,
``net5730`` and ``u_data_fifo._298_``. The stage is split in two,
``5_hold_place`` (cells, placement, incremental global route on the route's
layers and adjustments) and ``5_hold`` (the scratch route).

.. code-block:: text

   5_hold_place  RESULT hold ECO: 81 hold cells inserted, 0 endpoints still under the margin
                 RESULT route markers: 7 signal nets in the 52 markers of the detailed route routed again
                 RESULT hold ECO: 81 cells added, 81 in all, 169 nets to route again        (200 s)
   5_hold        round 1: 169 nets, 8 router markers; 5 held nets released
                 round 2: 174 nets, 0 router markers; the spliced layout's check: 11 held nets released
                 round 3: 185 nets, 0 router markers; the spliced layout's check: 6 held nets in markers
                 RESULT 5_hold: 185 of 185 routed nets join all their pins
                 RESULT 5_hold: 37632 held nets compared with the edited database, 0 differ
   6_timing_func_ss    setup WNS 8.6 ps, hold WNS 23.2 ps
   6_timing_func_ff    setup WNS 275.1 ps, hold WNS 4.9 ps
   6_timing_shift_ss   setup WNS 364.3 ps, hold WNS 35.5 ps
   6_timing_shift_ff   setup WNS 804.9 ps, hold WNS -5.5 ps (the same two input paths as before)

The first make run of ``5_hold`` stopped after its third round with
``FAIL 5_hold: routed net net5442: the spliced wire differs from the
scratch route's``: the splice appended the scratch wire's raw codes, whose
rule numbers belong to the scratch block, and ``net5442`` is on the
crossing rule. The splice now writes each wire again from its decoded
steps, finding rules and block vias by name (``flow/eco_wire.tcl``); all
185 wires of round 3 then decoded identically in both blocks. The stage
was finished from round 3's scratch route with ``ECO_ROUTE_REUSE=1``,
which splices and checks the last scratch route again.

Crossing rule by extraction: tried, left off
--------------------------------------------

The 93 slew misses at SS are all on crossing nets that global route left
at the kit's width: global route gave the crossing rule (M6 at 0.160 um)
to 61 nets by its own estimate before repair split the long nets, and the
repair's new crossing nets (driven by its ``wire*`` buffers, BUFx12f) got
none. No net on the rule is among the misses. Slew at FF is within 11 ps
of SS (397.0 against 408.1 ps at ``wire3391/A``), so the wire's
resistance, not the driver, sets it. The flow's extraction in the hold
ECO reads the same figure as sign-off there (408.1 ps), and the worst
nets had 180 over 290 ps.

- First try: the hold ECO gave the rule to those 180 nets and routed
  them again with the hold nets. The scratch router stopped in iteration 0
  with ``[ERROR DRT-0255] Maze Route cannot find path of net net3847 in
  worker of routeBox ( 375060 163590 ) ( 379050 164160 )``. ``net3847``'s
  global route runs its M6 along the die's top row (y = 163.6 um) with
  34 um legs up each channel; 103 of the 180 nets run along the top or
  bottom row so, which is why they are the slowest.
- Second try, on a copy of the build: the rule only for the 77 nets away
  from the die's edges (``eco_crossing_edge_margin``). The scratch route's
  iteration 0 left 230 markers and iteration 1 240, against 8 without the
  rule, on fourteen threads beside the main run; it was stopped after 25
  minutes as not converging.

The rule stays off in the ECO (``eco_crossing_slew`` unset). The cause is
in global route: the crossing rule is given before repair makes the nets
that cross, and the nets that cross are routed along the die's edges. The
fix that follows is to give the rule after repair, to the nets that
repair leaves crossing, and to keep the crossing nets off the top and
bottom rows; both need a new global and detailed route of the cluster
(about nine hours on this machine), which this session did not run.

IR drop traced
--------------

Sign-off's worst VDD drop, 16.9 mV (2.41%), lies at the repair's crossing
buffers at x = 701.9 um, on the east side of the channel between engines 3
and 4; the worst point of each channel lies at such a buffer
column (x = 186.5, 358.3, 530.1, 701.9, 873.8, 1,045.6 um). Each channel
has one VDD strap on M5 (x = 693.50 um in that channel) and one VSS strap
(696.20 um), both on its west side, about 8 um from the buffers, which
reach them only over the M1 and M2 rails: in the grid as read from the
final database, M6 meets the channel's cells only through those straps. The grid of the first whole run (1.29%) put
M5 straps on a fixed 5.4 um pitch, two of each net in a 12 um channel.
The fix is a second strap pair at the channel's east side, kept clear of
the next engine's pin edge; it changes the grid, so it waits for the new
route above.

Third whole sign-off run
------------------------

``signoff run signoff/bfd_cluster.toml -j 10 --out build/signoff/bfd_cluster
--record`` on the layout of the hold ECO routed alone (6,321 s in its DRC
check on ten threads, beside revision B's route on five):

.. code-block:: text

   figures: ... setup_slack_ns=0.008582 hold_slack_ns=0.004927 wire_length_um=7.383e+05 power_mw=453.67
   SIGNOFF FAIL bfd_cluster (not signed off): 24 passed; failed: routing, lvs; open: ir, drc, electrical;
            not applicable: frozen, antenna, rebuilt, faults, record

============================ ======================================= =======================================
item                         second whole run                        third whole run
============================ ======================================= =======================================
setup, hold                  +8.9 ps SS, +5.0 ps FF                  +8.6 ps SS, +4.9 ps FF
routing check, rules         137 violations                          10 (8 M3 and 1 M2 corner spacings, 1 M6
                                                                     spacing at the dispatch span)
routing check, shorts        25                                      0
LVS                          24 shorts                               0 shorts
DRC (windows drawn)          8 markers on ``net5442``                9 corner spacings (M3.S.6 8, M2.S.6 1),
                                                                     at the routing check's corners
slew at SS                   93 pins, worst 408.1 ps                 96 pins, worst 408.1 ps
IR drop, VDD                 2.41%                                   2.41% (traced above)
============================ ======================================= =======================================

The routing and LVS checks now fail only on their pending shorts rows,
which are gone from ``signoff/pending``. The nine corner spacings are the
class that the scratch router does not see against held wires; in the
engine a clean-up route (``flow/eco_clean.tcl``, a sweep and the router's
repair where markers are) cleared them, and on the cluster that sweep
alone takes about an hour. Its third round still named 6 held nets in
markers; more release rounds are the cheaper next step.

The project's own checks on that layout: ``scripts/scan_shift.py --level
bfd_cluster`` passes (9 chains, 7,053 to 7,070 flops and 332, 274 s).
``scripts/flat_timing.py --jobs 2 --threads 4`` (the cluster flat with its
eight engines, each with its own parasitics) passes in both modes at both
corners:

.. code-block:: text

   mode  corner  setup WNS  hold WNS  in hold  out hold  untimed  status
   func  ss            8.6      17.5    142.4      17.5        0  PASS
   func  ff          275.1       3.0     52.1       6.3        0  PASS
   shift ss          364.3      17.5    142.4      17.5        0  PASS
   shift ff          804.9       3.0     52.1       6.3        0  PASS

Fourth layout: a second strap pair in each channel, a wider keep-out
--------------------------------------------------------------------

What the third run's misses came from, read on its final database and its
global route (``flow/crossing_report.tcl``, ``flow/ir_estimate.tcl``, and
the router's wires of the slowest nets):

- The 96 slew pins lie on nets that cross one engine from the east side of
  one channel to the west side of the next, driven by repair's wire
  buffers (BUFx12f). Their wires are not long by their pins (162 um, pins
  at the same height), but the route leaves the pins: ``net3382``
  (408.1 ps) climbs from its driver at (530.6, 130.4) um on M3 to 162.5 um,
  crosses on M6 along the top margin at 163.7 um, and comes down M3 again
  to 130.4 um, about 60 um of M3. Of the 2,507 crossing nets, 2,401 were
  driven from within 4 um of the next engine's pin edge, where its port
  wires leave their M4 pins, and 1,161 global routes (1,140 routed wires)
  reached more than 10 um above or below their pins. Over the middle of
  engine 3, M6 carried at most 19 wires in any 5 um of height: the
  crossing layer itself is not full.
- The channels' cells took 25% of their fences, two thirds of that area in
  the fences' east 6 um, next to the pin edges.
- The worst drop (2.41%) lies in one row of channel 4 at y = 126.6 um,
  from x = 696.8 to 704.4 um: a clock spine buffer, clock delay cells,
  flip-flops and two crossing drivers, about 8 um east of the channel's
  only VDD strap. The engines themselves read 1.29% in sign-off.

Changes, all before the detailed route: each channel between two engines
gets two strap pairs on M5 (VSS and VDD 1.35 um apart, pairs 4.05 um apart,
VDD nearest the pins and 4.1 um from the pin edge); the strip kept clear of
cells in front of each pin edge goes from 2 to 6 um; and M6 is blocked in
the margins above and below the engines, as M2 to M5 already were. The
flow ran from the floorplan to global route in a separate build folder, so
that the third layout's build stays as it was signed.

========================================= ==================== ====================
figure                                    third layout         fourth layout
========================================= ==================== ====================
global placement routing overflow         183.4                148.4
placement, setup WNS at SS                +8.2 ps              +11.7 ps
clock tree, setup / hold WNS              +21.8 / +5.8 ps      -2.2 / +7.4 ps
global route after repair, SS setup       -1.2 ps              +0.9 ps
global route after repair, FF hold        +7.6 ps              +9.4 ps
cells added in global-route repair        685                  966
crossing nets over 256 ps at global       20 (worst 325.7 ps)  7 (worst 357.6 ps)
route, after repair
crossing drivers within 4 um of a pin     2,401                0
edge
crossing routes more than 10 um beyond    1,161 (worst         461 (worst 47.1 um)
their pins                                48.7 um)
drop estimate, VDD, worst cell            8.34 mV (wire2798,   2.88 mV (channel 1's
                                          channel 4)           load clock buffer)
drop estimate, VDD, worst engine          9.00 mV (1.29%)      9.00 mV (1.29%)
========================================= ==================== ====================

The clock tree's -2.2 ps is the reset's max-delay path from
``fabric_rst_n`` to ``out_tvalid`` across the whole strip; global route's
repair met it. The drop estimate gives each engine the 54.4 mW of its own
sign-off run (typical-only SRAM views: an estimate) and each cell the
tool's default activity, so it compares grids and does not repeat
sign-off's figure for cells: on the third layout it finds sign-off's worst
cell and sign-off's worst engine figure (1.29% at ``u_engine6``), but
8.34 mV where sign-off, with the workload's activity, reads 16.9 mV. On the
fourth layout the channel cells' drop falls to about a third, below the
engines', which the new straps do not change.

The crossing routes still left their pins in 461 cases, running down or
up the channel on M3 and M5 to M6 rows 20 to 45 um away, although the
final route is under capacity everywhere (M6 30% used). They come from the
first route's overflow: run alone on the clock tree database with no
overflow rounds (``global_route -congestion_iterations 0``), the router
reports 5,054 routing cells over capacity, all of them horizontal and over
the engines in the pin band, at a capacity of 4 (2,522 cells) or 0
(2,530, under the M6 straps) against a demand of 5 or 1. Over an engine M6
is the only horizontal layer, and placement leaves each chain of repeaters
at its source's height, so about 300 crossing nets an engine share the
60 um pin band with the engine's own port wires. The overflow rounds then
push nets out of the band, up or down the channels.

Crossing lanes
~~~~~~~~~~~~~~

``flow/crossing_lanes.tcl``, run by the cluster's clock-tree stage before
the trees, gives each chain of repeaters on crossing nets a lane of its
own: the 2,461 chains (4,910 repeaters, port buffers left beside their
ports) keep their order from south to north and are spaced evenly from 6 to
158 um, and each repeater moves to its chain's lane in its own column (a
mean move of 19 um), then is legalized in its fence. Only a chain's first
and last nets run up or down, each driven by a repeater. Run from the same
placement:

========================================= ==================== ====================
figure                                    fourth layout        with crossing lanes
========================================= ==================== ====================
clock tree, setup / hold WNS              -2.2 / +7.4 ps       -71.3 / +7.8 ps
crossing nets over 256 ps at global       84 (worst 333.5 ps)  0 (worst 249.4 ps)
route, before repair
crossing nets given the wider rule        84                   0
global route after repair, SS setup       +0.9 ps              +2.9 ps
global route after repair, FF hold        +9.4 ps              +6.1 ps
cells added in global-route repair        966                  832
crossing nets over 256 ps at global       7 (worst 357.6 ps)   1 (worst 258.6 ps)
route, after repair
crossing routes more than 10 um beyond    461 (worst 47.1 um)  31 (worst 14.4 um)
their pins
drop estimate, VDD, worst cell            2.88 mV              3.72 mV (an output
                                                               buffer at the east
                                                               edge)
global route stage time                   908 s                385 s
========================================= ==================== ====================

The clock tree's -71.3 ps is the reset's max-delay path across the strip
(``core_rst_n`` through twelve repeaters to ``out_tvalid``), which the
lanes lengthen by the legs at its ends; global route's repair met it. The
detailed route of this fourth layout was started from this database; the
route without lanes was stopped in its first iteration.

Fourth layout, detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first piece (iterations 0 to 2) on twelve threads, from the global
route with crossing lanes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11899.     (iteration 0, 44 min 28 s)
   [INFO DRT-0199]   Number of violations = 1960.      (iteration 1, 54 min 7 s)
   [INFO DRT-0199]   Number of violations = 1272.      (iteration 2, 15 min 57 s)
   RESULT 5_route.part1 detailed route: database kept with 1272 violations
   == bfd_cluster 5_route1 done in 7041 s

========================================= ==================== ====================
figure                                    third layout         fourth layout
========================================= ==================== ====================
first piece, markers after iterations     12,551 / 2,055 /     11,899 / 1,960 /
0, 1, 2                                   1,297                1,272
first piece, time                         14,021 s (8          7,041 s (12 threads)
                                          threads)
markers after iteration 2 in the          1,143                1,121
collector's span
markers after iteration 2 in the          154                  151
channels, dispatch span and engine 7
========================================= ==================== ====================

The pictures show engine 3 and the channels on either side with only the
signal wires on M5 (red) and M6 (blue), drawn by ``flow/crossing_image.tcl``
(``LEVEL=bfd_cluster IMAGE_DATABASE=... IMAGE_FILE=... openroad -exit
flow/crossing_image.tcl``): first the third layout's final database, built
by the flow of commit 5d5c96c, whose crossings crowd the upper three
quarters and the top margin, then this piece's database, whose lanes fill
the height and leave the margins (blocked on M6) empty, with the lanes' legs
on M5 in the channels.

.. image:: images/cluster-crossings-third.png
   :width: 48%

.. image:: images/cluster-crossings-fourth.png
   :width: 48%

The channels, with twice the straps and the repeaters on their lanes, end
the piece with 10 to 36 markers each; the collector's span still holds
nearly nine in ten (Metal spacing, end-of-line keep-out and shorts on M2
and M3), as in every route of the cluster so far. The second piece
(iterations 3 and 4) started from this database; its first sweep, in a
fresh router session, took about 50 minutes:

.. code-block:: text

   RESULT 5_route.part2 sweep of the routed nets: 1244 violations

With more than 100 markers the router's repair iteration visits every
tile of the die (3 h 12 min on eight threads in the third layout's
iteration 3), so the collector's span sets the route's time. Here the
second piece's iteration 3 came down to 54 markers and iteration 4 to 8,
all in the collector's span (M3 shorts, M2 end-of-line and M1 spacing
between x = 1,391.7 and 1,395.7 um):

.. code-block:: text

   RESULT 5_route.part2 iteration 3 (schedule row 7  0  8 1S 1M  2S 0.950 0): 54 violations
   RESULT 5_route.part2 iteration 4 (schedule row 7 -1  8 1S 1M  2S 0.950 0): 8 violations
   == bfd_cluster 5_route2 done in 8171 s

The whole detailed route took 15,212 s (4 h 14 min) on twelve threads,
against 32,429 s on eight for the third layout, and ended with 8 markers
against 52.

The ECO stage then extracted the routed layout: setup at SS missed by
36.7 ps, and 583 cells made one flavour faster brought it to +5.1 ps (18
cells in the third layout, from +8.9 ps after its own swaps). No slew or
capacitance violator is left at SS in the flow's extraction, against 93 in
the third layout at this stage:

.. code-block:: text

   setup at SS before: WNS -36.7 ps
   setup round 1: 583 cells one flavour faster, WNS 5.1 ps
   RESULT eco: 0 drivers swapped to a faster flavour, 0 slew or capacitance violators left at SS

The hold ECO on that database (flow constraints, both corners, extracted)
found one endpoint under its margin at FF and gave one flip-flop a slower
flavour; no hold cell was needed. It then routed the 7 signal nets of the
route's 8 markers again in the scratch session, in three rounds that
released 5 and then 1 held net met in markers (13 nets in the end), with
every net joining all its pins and no held net changed (823 s):

.. code-block:: text

   RESULT before hold ECO ss setup WNS 6.7 ps, TNS 0.0 ps, hold WNS 24.8 ps
   RESULT before hold ECO ff setup WNS 257.3 ps, TNS 0.0 ps, hold WNS -2.8 ps
   RESULT hold ECO: 1 cells given a slower flavour, 0 endpoints still under the margin
   RESULT hold ECO: 0 hold cells inserted, 0 endpoints still under the margin
   RESULT 5_hold: round 3 checked over (1379.2 51.9) to (1404.3 131.5) um, 0 held nets in markers with routed nets or their cells
   RESULT 5_hold: 13 of 13 routed nets join all their pins
   RESULT 5_hold: 37863 held nets compared with the edited database, 0 differ

The clean-up route (``flow/eco_clean.tcl``, fourteen threads) then swept
the spliced database in a fresh router session and found 209 markers, all
Metal spacing (M1 25, M2 163, M3 21), in 51 min 36 s:

.. code-block:: text

   RESULT 5_clean sweep of the routed nets: 209 violations

That is more than the route ended with (8), as the earlier cluster route's
third piece found when its sweep counted 160 markers at 70% of the die; on
the third layout, sign-off's routing check read 10 rule violations where
its route had ended with 52. With more than 100 markers its first repair
iteration visits the whole die; it was still running when this record was
written, and the final database and sign-off of this layout have not been
made.
