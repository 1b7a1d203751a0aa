Engine closure
==============

The engine was built again from synthesis with four changes, each aimed at one
miss of the last routed engine (``full-pass``).

Synthesis did not repeat
------------------------

Six syntheses of the same RTL, started from empty folders, gave five
different netlists. Their cell counts and areas were equal, and their logs
differed only in temporary paths, but the order of cells and wires differed,
and with it the numbers that ``rename -enumerate`` gives and the placer's
start. The runs differed in the working folder, ``TMPDIR``, the environment
and ASLR; two runs that shared all of these gave the same netlist once and
different ones another time.

Checkpoints written after each step located the first difference between
the flip-flop naming and ``dfflibmap``: the same objects in another order.
ABC's worker threads return their results in the order that they finish,
which adds another source (a known Yosys behaviour).

Fix: ``sort`` after the register naming, before ABC, after ABC and before
the cells are numbered, and ``YOSYS_MAX_THREADS=1`` in the Makefile.
Synthesis is also stamped on the design description's top and file list
alone, so that a change to the bench section no longer starts it.

==================================================== ===================
runs of the engine's synthesis (same RTL)            netlists
==================================================== ===================
before: 6 runs, 3 folders, 2 environments, 2 TMPDIR   5 different
after: 3 runs, 2 folders, ``env -i``, ``/var/tmp``,   1 (md5 090e3b5f)
ABC on several threads in one of them
after: ``make`` in the repository                     the same netlist
==================================================== ===================

A synthesis now takes 121 to 146 s, against 86 s before (one ABC thread).

Write-pass register in each bank
--------------------------------

With the extracted layout of the last engine, 2,782 of the 3,000 worst
endpoints at SS started at ``u_sequencer.write_pass_reg``. Its path ran
through an INVx1 driving 10 fF across the engine and a 71-load buffer into
each bank's write rotator. The register now sits in each bank
(``u_syndrome.gen_bank[k].u_bank.write_pass_reg``), loaded from the
sequencer a cycle ahead. Each bank is its own module until after mapping, so
synthesis cannot merge the four. The next startpoints in that list were far
behind (29 endpoints from the channel's read data, 13 from flip registers).

================================ =================== ===================
placed engine, SS, flow SDC      last engine         this build
================================ =================== ===================
placement setup WNS              +50 to +114 ps      +161.9 ps
clock tree setup WNS, SS         n/a                 +45.0 ps
clock tree hold WNS, FF          n/a                 +7.4 ps
================================ =================== ===================

The worst path at global route before repair then starts at the channel's
``read_buffer_reg`` (-7.6 ps into ``rs_data``), a select register of the
same kind with 128 loads.

Long nets from the channel buffers
----------------------------------

The slew miss of the last engine was on channel bit 25: its driver sits at the
channel buffers in the south-west corner (33, 73 um), its loads are the pass
register at x = 110 um and lane 25's cells at x = 122 to 156 um, beside the
decision macros on the east edge, where placement puts every lane. The span is
the floorplan's, not a scattered placement. Repair now splits wires over 80 um
(``repair_design -max_wire_length 80``) at placement, after the tree and in the
global route's rounds: 385 nets and 408 buffers at placement.

The global route's last repair on its own parasitics, which routes each new
buffer's nets at once, took over a minute a buffer with the limit, and still
about a minute a buffer without it, so a 5_grt run did not end in over an
hour. The engine now leaves that step out (``final_repair 0``); the rounds
before it split the long nets.

Router markers at the channel buffer
------------------------------------

The three markers of the last route sat at the north-east corner of
``u_channel.gen_buffer[1].u_chan.u_macro`` (51.60, 85.6 to 85.85 um), on M2
and M4, within spacing of the macro's obstruction, through the router's last
five iterations. The floorplan now keeps M2 to M4 clear in a 0.27 um strip
along every macro edge but its pin edge (54 obstructions).

Abstracts
---------

Both abstracts block each layer over the whole outline (0 0 159.84 159.84),
so the early abstract of the global route and the routed one are identical,
and the flow now stops if they differ in anything from the MACRO line on.

Routed engine
-------------

The detailed route took 5,995 s on eight threads (12,282 s before) and held
at 6 violations from its sixth iteration to its cap; the router's
iterations after the third took one to two minutes each. All 6 markers are
M4 spacing between the lowest pin wire of a macro's pin edge (for example
``u_channel.gen_buffer[0].u_chan.read_data[0]`` at (18.86, 2.16) um) and the
end of the keep-out strip along that macro's bottom edge, which reaches the
pin edge's corner. The strips are routing guidance, not layout, so the
finish stage now takes them out of the final database; a next floorplan
should end them short of the pin edge. The three markers of the last build,
at the channel buffer's north-east corner, are gone.

The routing ECO now gives a slew violator's driver up to two flavour steps
(R to SL), and touched 23 drivers and no setup path. Six D pins of the
channel register stay over the slew limit at SS, all in the 16 um channel
between the two channel buffers, where the read data of both macros meet:

=================================== ============ ============================
extracted, flow constraints         last engine  this build
=================================== ============ ============================
setup WNS, func, SS                 +17.5 ps     +47.1 ps (no setup ECO)
hold WNS, func, FF                  +7.3 ps      +5.3 ps
hold WNS, shift, FF                 n/a          +7.7 ps
cells made faster by the ECO        917          23
slew pins over 320 ps at SS         5 (404 ps)   6 (377.7 ps, ``channel[124]``)
router markers                      3            6 (keep-out ends, taken out)
early and routed abstracts          differ       identical
=================================== ============ ============================

The worst setup path is now an input port (``rst_n`` to ``load_valid_reg``),
and the worst hold path at FF runs from ``u_sequencer.lane_probability[7]_reg``
into bank 0's row 6.

Seventh whole sign-off run
--------------------------

``signoff run signoff/bfd_engine.toml -j 10 --record`` on the rebuilt engine
took 1,062 s: SIGNOFF FAIL, 25 checks pass (DRC, LVS, IR, equivalence,
mutants, gate-level and the rest).

* clocks: ``u_channel.channel[110]_reg/CLK`` at 82.4 ps against 60 ps at TT,
  in both modes, 1 of 6,117 clock pins. Its leaf net crosses the channel
  between the two channel buffers; the pin read 39.7 ps after the clock tree
  and 91.6 ps (SS) after the global route's repairs.
* routing: the run still read the pending row of the three old markers and
  failed it as stale ("nothing fails under the pending row"): the router
  left no marker in the final database. The row has since been removed.
* electrical (open, pending): 6 D pins of the channel register over the slew
  limit at SS (worst ``channel[124]``, 377.7 ps), 1 at TT and 1 at FF.

Figures: 41,199 cells, 6,545 um2 of cells, 338,008 um of wire, 54.46 mW
(estimate, typical-only SRAM views), setup +47.1 ps, hold +5.3 ps.

The channel between the channel buffers (16 um) carries both buffers' read
data to the channel register and the register's clock, and both misses lie
there: its next floorplan or placement needs room or buffers for those wires.

Slew ECO after routing
----------------------

The six slew pins and the clock pin of the seventh run are long wires, not
weak drivers. The channel's flip-flops that miss (``channel[124]``, ``[26]``,
``[121]``, ``[70]``, ``[97]`` and ``rs_data[126]``) stand at y = 84 to 91 um,
just north of the channel buffers (whose north edge is at 86.16 um) and
beside their QN loads, while their data drivers, the read-data multiplexers
and the buffers of repair, stand in the 16 um channel between the two buffers
at y = 17 to 45 um. ``u_channel.channel[124]_reg`` at (20.74, 88.02) um has
its driver ``u_channel._3483_`` (AO21x2, already SLVT) at (20.95, 39.15) um,
49 um away. ``u_channel.channel[110]_reg`` was placed at (52.92, 34.83) um,
east of the east channel buffer, while its leaf buffer
``clkbuf_4_5__f_u_channel.channel_clk`` and its nine other flip-flops stand
at about (28, 38) um in the channel and its driver at (25.38, 34.29) um, so
its leaf wire crosses the macro. Twenty more data pins, 17 of them of the
same registers, read between 305 and 320 ps at SS.

A new stage after the routing ECO, ``5_slew`` (``flow/eco_slew.tcl``, with
its settings in ``flow/settings/bfd_engine/eco.tcl``), extracts the routed
database and takes every data pin above 305 ps at SS and every register
clock pin above 55 ps. A register whose leaf buffer and data driver lie
within 15 um of each other is moved between them. Any other pin gets a
BUFx4f_ASAP7_75t_L at the point nearest the middle of its wire that is
clear of the macros. Only the moved and new cells are legalized, their nets
lose their wires, and the global and detailed routers run incrementally on
four threads. ``6_final`` now reads ``5_slew.odb``.

================================ ==========================================
first run of the stage           result
================================ ==========================================
targets                          26 data pins (worst 377.7 ps), 1 clock pin
                                 (``channel[110]``, 85.9 ps at SS)
registers moved                  1 (``channel[110]``, to (26.92, 39.02) um)
buffers inserted                 25, 24.5 to 39.6 um from their drivers
legalization                     26 cells moved, largest move 0.9 um
nets rerouted                    55
timing before, stage extraction  setup +46.9 ps at SS, hold +5.3 ps at FF
================================ ==========================================

The incremental route visited every tile of the engine in its first
iterations, as a full route does:

========= ============== ================= ===========================
iteration this route     violations        main route (8 threads)
========= ============== ================= ===========================
0         2,503 s        1,163             16,717 (1,662 s)
1         2,634 s        484               2,455 (1,792 s)
2         stopped at 20% DRT-1231          1,836 (937 s)
========= ============== ================= ===========================

After iteration 1, 128 M1 and 338 M2 spacing markers were left, where the
main route never had more than one on M1. The DEF of the legalized database
shows M2 wires and vias down to M1 of 46 untouched nets within 0.1 um of 18
of the 26 cells, laid while those sites were empty. The markers hardly fell
from one iteration to the next, which suggests that the router does not move
an untouched net's wires. The stage now also takes the wires off every net
that has M1 or M2 metal, or a via to them, over a moved or new cell (47 more
nets, 102 in all), and writes the router's markers after each iteration.
That version was run as far as legalization only.

In iteration 2 the router stopped with DRT-1231 on two pins of untouched
nets far from every changed cell::

    [ERROR DRT-1231] Pin u_syndrome.gen_bank\[1\].u_bank.gen_row\[2\].row\[46\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin gen_lane\[40\].u_lane.gen_step\[0\].value\[1\]_reg/SI does not have access point

That route was stopped.

Route of the changed nets alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage is now two: ``5_slew_place`` moves and buffers, takes the wires
off, and lists the 102 nets, and ``5_slew`` routes them with the revision B
route's scratch session (``flow/eco_route.tcl``): the legalized database is
written as DEF, every other routed net is held there as fixed special wires,
the 102 nets are routed alone, and their wires are spliced back. The stage
fails if a routed net leaves a pin open or if any other net's wiring
differs from the legalized database's.

.. code-block:: text

   RESULT 5_slew scratch: 45696 routed nets held as 975712 special boxes
   RESULT 5_slew scratch: 2120 guides of 102 nets to route
   [INFO DRT-0199]   Number of violations = 274.     (iterations 0 to 5: 274, 36, 21, 2, 2, 0)
   RESULT 5_slew_scratch detailed route: 0 violations
   RESULT 5_slew: 102 of 102 routed nets join all their pins
   RESULT 5_slew: 45699 held nets compared with the edited database, 0 differ

The placement stage took about 6 minutes (two extractions) and the route 15
minutes, against more than 85 minutes for two iterations of the incremental
route. The figures after the ECO are in the engine's eighth whole run below.

Eighth and ninth whole runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bfd_engine.toml -j 6 --record`` after the slew ECO,
first with one route round (eighth run) and then with the check of the
spliced layout (ninth run):

=========================== ======================= ======================= =======================
check                       seventh run             eighth run              ninth run
=========================== ======================= ======================= =======================
electrical (slew at SS)     6 pins, worst 377.7 ps  pass                    pass
clocks (clock pin slew, TT) 82.4 ps against 60 ps   pass                    pass
routing                     pass                    20 corner-spacing       15 corner-spacing
                                                    markers (M2, M3)        markers (M2 to M4)
drc                         pass                    3 of M3.S.6             pass
setup at SS, hold at FF     +47.1 ps, +5.3 ps       +49.7 ps, +5.4 ps       +49.5 ps, +5.4 ps
=========================== ======================= ======================= =======================

Electrical and clocks failed in both runs only on the pending rows of the
seventh run ("nothing fails under the pending row"), which are removed.
Every routing marker lies between a net that the ECO routed and a held net
beside it, for example::

    fail rules/Corner_Spacing/M3: 9 ... channel[20] and u_channel._189_ at 21.015 74.730 um,
        channel[24] and u_channel._673_ at 23.571 68.333 um, load_data[103] and u_channel._1589_ ...

The scratch router does not hold routed wires to the corner-spacing rule
against special wires, and the check of the spliced layout in the route
stage had run twice in one session, where the router's checker kept the
layout of its first call: the second round's report was identical to the
first's and released nothing. Run in a session of its own on the second
round's database, the same check finds these markers (``channel[24]`` and
``u_channel._673_``, ``net3028`` and ``net4730``, ...). The stage now checks
each round in a session of its own (``flow/eco_route_check.tcl``). The slew
stage has not been run again with it, so the engine stays open on these
markers; ``signoff/pending`` holds the row. Whether the rounds converge,
since each round's new wires can meet other held wires, is not shown.

Route rounds with the fresh check, and the clean-up route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make engine-backend`` ran the slew ECO's route again with the check of
each round in a session of its own (3,150 s on four threads). Each round now
releases held nets, but every round's new wires meet other held wires:

.. code-block:: text

   RESULT 5_slew: round 1 routes 102 nets
   RESULT 5_slew: round 1 checked over (1.2 -0.4) to (101.3 112.2) um, 19 held nets in markers with routed nets or their cells
   RESULT 5_slew: round 2 routes 121 nets
   RESULT 5_slew: round 2 checked over (1.2 -0.4) to (101.3 112.2) um, 14 held nets in markers with routed nets or their cells
   RESULT 5_slew: round 3 routes 135 nets
   RESULT 5_slew: round 3 checked over (1.2 -0.4) to (101.3 133.3) um, 10 held nets in markers with routed nets or their cells
   RESULT 5_slew: 135 of 135 routed nets join all their pins
   RESULT 5_slew: 45666 held nets compared with the edited database, 0 differ

Sign-off's routing check alone on the final layout made from it
(``signoff run signoff/bfd_engine.toml --only routing``, 650 s) still
fails on corner spacing, now 11 markers (M2 1, M3 10), for example
``channel[24]`` and ``net5773`` at 41.031 88.590 um. The scratch router
does not apply that rule against held wires, so the rounds cannot end it.

The spliced database is now routed on in a stage of its own, ``5_clean``
(``flow/eco_clean.tcl``), where every net is an ordinary routed net: one
incremental sweep for the markers, then the router's repair iterations 3 to
12 (``route_continue``), which may take up a marker's neighbours again. Its
first run, on four threads:

.. code-block:: text

   RESULT 5_clean sweep of the routed nets: 542 violations     (33 minutes)
   Viol/Layer          M1     M2     M3     M4     M5
   Metal Spacing      128    340     22     41     11
   RESULT 5_clean iteration 3 (schedule row 7  0  8 1S 1M  2S 0.950 0): 66 violations     (31 minutes)
   [INFO DRT-0195] Start 2nd guides tiles iteration.
   [ERROR DRT-1231] Pin u_syndrome.gen_bank\[3\].u_bank.nonzero\[3\]_reg/SI does not have access point

The sweep's 542 markers are the router's, not sign-off's: most lie between
clock nets with the double-spacing rule of the tree (``row_clk`` and
``clknet_*`` nets in syndrome banks 2 and 3) and their neighbours, the rails
among them. Sign-off holds nets with a non-default rule to the LEF's
spacing ("nets with a non-default rule were held to the LEF's spacing, not
to that rule's"), and its routing check found only the 11 corner-spacing
markers. The router holds such nets to their rule. The detailed route
itself had ended with no router marker; which later stage left these
spacings (the ECO stage's own route or the scratch rounds) has not been
traced.

The router stopped on DRT-1231 when its first iteration below 100 markers
took up the scan input net of ``nonzero[3]_reg`` again. A pin that
standalone ``pin_access`` gives an access point (all 161,521 standard-cell
pins on signal nets have one) thus had none in that worker. The stage now
takes the wires off such a net before the route, so that the sweep routes
it from its pins, and runs the route again in a session of its own when the
router stops at another pin (at most three attempts); the settings name the
net found here, and the route runs on six threads.

Its second run, with the wires of that net taken off first and on twelve
threads (3,003 s in all: the sweep 15 minutes, iteration 3 about 14, then
iterations below 100 markers on one busy thread):

.. code-block:: text

   ECO clean: wires of u_syndrome.gen_bank\[3\].u_bank._727_ taken off
   RESULT 5_clean sweep of the routed nets: 542 violations
   RESULT 5_clean iteration 3 (schedule row 7  0  8 1S 1M  2S 0.950 0): 64 violations
   RESULT 5_clean iteration 4 (schedule row 7 -1  8 1S 1M  2S 0.950 0): 10 violations
   RESULT 5_clean iteration 5 (schedule row 7 -2  8 1S 1M  2S 0.950 0): 8 violations
   RESULT 5_clean iteration 7 (schedule row 7 -4  8 1S 1M  2S 0.950 0): 6 violations
   RESULT 5_clean iteration 12 (schedule row 7 -2  8 2S 1M  3S 0.950 0): 6 violations
   RESULT 5_clean detailed route: 6 violations

The six markers left are the router's M4 spacing between each SRAM's
obstruction and the wire on its first pin (``read_data[0]`` of both channel
buffers, ``decision_data[0]``, ``[64]`` and ``[128]``,
``u_sequencer.table_data[0]``), as at the end of the engine's own detailed
route, where sign-off's routing check passed them. An earlier run of the
same stage had reached the same six markers (the same counts at every
iteration, on six threads), but a script error after its route, a
``return`` outside a procedure in the stage's driver, made make delete
its database; the driver was mended and the stage run again.

Extracted timing of the final layout made from it (``6_timing_*``): setup
+50.4 ps and hold +21.9 ps at SS, hold +5.2 ps at FF in the functional
mode; hold +31.2 ps (SS) and +7.6 ps (FF) in the shift mode.


Tenth and eleventh whole runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bfd_engine.toml -j 6 --record`` on the final layout
made from ``5_clean``: routing now passed every rule, and the run failed only
on its pending row ("nothing fails under the pending row
bfd_engine:routing:rules/*: remove the row"). The row was removed and the
run stopped before its DRC; the eleventh run (``-j 12``, the same layout)
then gave:

.. code-block:: text

   PASS  routing
   figures: synth_cells=41199 die_area_um2=25549 core_area_um2=24186 cell_area_um2=6547.9 wire_length_um=3.3624e+05
            power_mw=54.433 period_ns=1 setup_slack_ns=0.050378 hold_slack_ns=0.005219 timed_endpoints=26474
            exceptions=4 excepted_endpoints=0
   SIGNOFF PASS bfd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ======================= =======================
check                       ninth run               eleventh run
=========================== ======================= =======================
routing                     15 corner-spacing       pass
                            markers (M2 to M4)
setup at SS, hold at FF     +49.5 ps, +5.4 ps       +50.4 ps, +5.2 ps
power (estimate: typical-   54.43 mW                54.43 mW
only SRAM views)
verdict                     SIGNOFF FAIL            SIGNOFF PASS
=========================== ======================= =======================

The engine's revision A is signed off on this layout. Its build from an
empty folder has not been repeated with the new stage; the stages after
``5_slew`` were run in order by make on this build.
