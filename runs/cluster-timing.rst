Cluster port timing and the wires across the engines
====================================================

These runs take up four misses of the cluster's first whole sign-off run
(see the record of the first full pass): the clock skew at the core clock's
port registers, hold at ``in_tready``, the ports without a buffer
(``scan_out``) and the slew at the far ends of the wires that cross an
engine. Each was read first on the
last layout (``6_final.odb`` and ``6_final.spef`` of that run, and
sign-off's own reports of it). The fixes were then run on a copy of the
build, from the scan stage through global route on four threads, since a
detailed route of the cluster takes over three hours. Each stage ran alone
as ``LEVEL=bfd_cluster openroad -no_init -no_splash -exit -threads 4
flow/STAGE.tcl``, on the kit, the engine's views and the cluster's
databases copied into the build folder. The timing figures below that are
not a stage's own lines come from sessions with one corner loaded.

Port-register skew
------------------

Sign-off measures each port register's clock arrival against the mean over
all registers of its clock, not over the port registers alone. On the last
layout the core clock reaches 7,540 registers, 4,387 of them in the data
FIFO at the east end, so that mean lies at the east end:

=============================================== ======== ======== ========
mean clock arrival, extracted (ps)              SS       TT       FF
=============================================== ======== ======== ========
all core-clock registers                        996.8    789.7    668.0
data FIFO (4,387 registers)                     1,008.8  816.3    702.9
dispatch's port registers (283, west end)       949.0    694.3    546.3
chain ends behind ``scan_out[0:7]`` (8)         1,009.6  817.2    703.8
=============================================== ======== ======== ========

The eight chain ends are port registers in the functional mode, but they lie
within 36 ps of the mean at every corner and cannot move it, so they are not
the cause. What fails is the dispatch's input registers at the west end,
48 ps early at SS, 95 ps at TT and 122 ps at FF. The clock enters at the
west edge and ran east along a spine of eight M6 hops, with each span's tap
on the spine, so the east end was late by wire delay, which extraction gives
alike at every corner. The clock tree stage delays every branch to the same
arrival at SS, and the west branch took about 700 ps of delay buffers to
match (``CTS branches pass 1: 10 groups, worst gap 722.1 ps``). Cell delay
shrinks at the fast corner and wire delay does not, so the west end came
earlier the faster the corner.

A first change fed the west branch alone from the fourth spine buffer
through a return spine of four buffers of the spine's kind. At global route
it put the dispatch's port registers within 37 ps of the mean at SS and
17 ps at FF, but it left a step of eight hops between the dispatch and
channel 0 in the same span: setup at SS fell to -51.7 ps
(``u_dispatch.buffer_count[2]_reg`` to ``u_channel0.u_load_gate.u_icg``)
and hold at FF to -40.9 ps (``u_channel0.idle_out_reg`` to
``u_dispatch.beat_data[173]_reg``), where the last layout's global route
had +47.3 ps and +7.0 ps.

The spine is now folded. It still runs from the pin to the middle of the
strip, and the four spans west of the middle take their taps from the return
spine, so that every span passes between four and eight hops and
neighbouring spans differ by one, as before. The west end passes eight, as
the east end does.

========================================= ============ ============ ============
clock tree stage, placement parasitics    last layout  west branch  folded spine
                                                       returned
========================================= ============ ============ ============
worst tap gap, first balancing pass       490.1 ps     503.5 ps     270.9 ps
worst branch gap, first balancing pass    722.1 ps     225.3 ps     227.1 ps
delay buffers added in balancing          322          307          242
hold cells added in repair                4,280        4,645        4,321
setup at SS after repair                  +34.2 ps     -4.8 ps      +1.2 ps
hold at SS, FF after repair               -3.2, +8.0   -6.3, +6.8   +20.5, +7.9
port registers from the mean, SS          +14.3 ps     -6.0 ps      +0.7 ps
port registers from the mean, FF          -62.3 ps     +11.9 ps     +6.7 ps
========================================= ============ ============ ============

The figures from the mean are the dispatch's 283 port registers' mean
against the mean over all 7,540 core-clock registers, in a session for each
corner. With the folded spine the channels' arrivals at FF run from 615 ps
in the middle to 653 ps at both ends, where the last layout's ran from
542 ps in the west to 627 ps in the east.

Global route gives the same picture before its repairs, and the repairs then
spoil it:

========================================= ============ ============ ============
global route, its own parasitics          last layout  west branch  folded spine
                                                       returned
========================================= ============ ============ ============
setup at SS, worst hold before repair     +49.5, -12.2 -16.0, -22.2 +8.2, -8.1
setup at SS, hold at FF after repair      +47.3, +7.0  -51.7, -40.9 -17.1, -54.6
port registers from the mean, SS          -19.7 ps     -29.4 ps     +22.0 ps
port registers from the mean, FF          -90.7 ps     -8.3 ps      +25.5 ps
========================================= ============ ============ ============

The first copy's figures after repair come from a session of its own. Its
stage wrote ``5_grt.odb`` and then stopped with a Tcl parse error on an
unchanged line of its last reports. The script had been edited while the
stage ran, which is the likely cause: the same lines ran cleanly on that
database in a session of their own.

The port figures of the last layout's column come from its repaired global
route, those of the folded spine from its global route before repair. On
the last layout extraction put the port registers about 30 ps earlier than
global route did, at SS and at FF alike (extracted: 54.2 ps at SS, 128.8 ps
at FF, the worst register).

The repairs at global route route the nets that they change again, and in
both copies the router then took some spine and return nets off M6 into the
channels (``clknet_spine_6``: 170 um of M6 before repair, 164 um of M6 and
81 um of M3 and M5 after; ``return_2/A`` at 332 ps of slew). The engines'
clock pins then spread from 698 ps to 823 ps at SS, and with them the hold
at FF across the channels. The spine's cells kept their places. The last
layout's spine kept to M6 through the same repairs.

A third copy ran the folded spine's global route without the crossing rule
below. It gave the same figures before repair, and after repair the spine
had left M6 again (``return_3/A`` at 252 ps and ``spine_6/A`` at 238 ps of
slew), with setup at -45.2 ps at SS (TNS -4,687 ps) and hold at -3.3 ps at
FF. So the wide crossing wires are not what moves the spine. The return
spine doubles the clock wires on M6 in the engines' pin band west of the
middle, but ``spine_6`` lies east of it, and the copy's placement is not the
last layout's either. The next section gives the cause and the fix.

Spine held through the repairs
------------------------------

The spine's cells keep their places through the repairs, but not their
orientation. Between the third copy's databases before and after repair,
``return_3`` went from R180 to MX and the delay buffer ``clkdly5810`` at
tap 4 from MY to R0. The clock tree stage mirrors cells to shorten their
wires, and the detailed placement at the end of each repair round turned
these back to their rows' orientation. That moves their pins, so the
incremental route took the spine's nets up again and routed them in a
layout that the first route and the repairs had filled. ``clknet_spine_4``
came back 32 um higher (M6 at 158.5 um instead of 126.0 um), with 56 um of
M3 and 17 um of M5 for the climb.

The global route stage now fixes every cell on the spine and return spine
nets in place before it routes (14 nets, 24 cells, named in the cluster's
route settings), and reports those nets' guides after the first route and
after repair. The cells stay fixed in the later stages. With that change
alone, the nets came through the repairs unchanged:

.. code-block:: text

   RESULT held clock nets: 14 nets, 24 cells fixed in place
   RESULT held clock nets at global route: 14 nets, 2325.6 um of guides, 261.6 um of them off M6
   RESULT held clock nets after repair: 14 nets, 2325.6 um of guides, 261.6 um of them off M6

The first route had already taken one return net, ``clknet_return_3``,
round the crossing wires (up to M6 at 145.4 um over M3 and M5), which left
185 ps of slew at ``return_2/A`` and the west spans about 30 ps late. West
of the middle the spine and the return spine ran at the same height among
the engines' pins (80 to 140 um on their west edges), where the wires that
cross the engines leave few free M6 tracks, and the two spines took
neighbouring rows. The return spine is now placed 26 um above the spine
(its buffers legalized at 152.6 um), and its taps drop to the spine's
height in the channels. Every spine and return net then crosses the engines
on M6 at its buffers' height (the return spine at 153.3 um).
The guides off M6 (320.3 um, against 261.6 um) are the via stacks and the
drops to the taps.

A run that also gave the clock's trunk nets the layers M6 and M7 alone
(``set_routing_layers -clock M6-M7``, which holds every clock net that
drives no register, 725 nets with the delay buffers and the gated trunks)
was worse from its first route: 1,073 um of the spine off M6, 835 crossing
nets over 256 ps (worst 1,177.5 ps), setup at -43.5 ps and hold at
-19.6 ps. The incremental route of its first repair round then stopped:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (1229, 188) usage=65437 limit=3400

Each run went from the clock tree stage's database through the whole
global route stage, repairs included, on a copy of the build with the
scripts of its commit, on two or four threads. The figures after repair
are the stage's own lines, except the port registers and the spine's slew,
which come from a session for each corner on the stage's database with its
global route parasitics:

================================================ ============== ============== ==============
global route after repair                        folded spine   spine held     return spine
                                                 (before)                      raised
================================================ ============== ============== ==============
setup at SS, WNS (TNS)                           -17.1 (-259.6) -16.3 (-223.4) -18.3 (-510.0)
hold at SS                                       -4.6           +21.5          +21.0
setup at FF                                      +265.1         +265.5         +272.9
hold at FF                                       -54.6          -2.4           +1.0
spine and return guides off M6, before, after    261.6, 432.1   261.6, 261.6   320.3, 320.3
worst slew on the spine, SS                      332.2          184.9          163.1
worst slew on the spine, FF                      327.1          179.5          149.3
engine clock pins, SS                            698 to 824     696 to 763     735 to 758
port registers from the mean, SS (worst)         +38.1 (42.2)   +24.5 (28.5)   +11.2 (15.5)
port registers from the mean, FF (worst)         +40.4 (44.9)   +28.3 (32.8)   +18.6 (22.5)
cells added in repair                            956            966            695
================================================ ============== ============== ==============

The port figures are the mean of the dispatch's 283 port registers against
the mean over all 7,540 core-clock registers, and in parentheses the
register furthest from that mean. The worst slew on the spine was at
``return_2/A`` in the first two columns and at ``return_3/A`` in the last.
Before repair the raised return spine put the port registers at +9.0 ps
(SS) and +16.7 ps (FF) from the mean, and at the clock tree stage at
+0.2 ps and +8.5 ps (placement parasitics). The clock tree stage took
6 min 0 s on four threads and the global route stage 15 min 41 s. The
global route stage with the spine held alone took 15 min 35 s on two
threads.

Every setup miss left at SS is an input port path into the dispatch
(``in_tdata[219]`` to ``u_dispatch.beat_data[219]_reg`` at -18.3 ps). The
input budget counts from a register at the mean arrival, and the inputs
have no minimum delay. At FF that register's clock arrives at 671.9 ps
(early) and the dispatch register's at 789.8 ps (late), behind the
dispatch's clock gate and its own tree, so each input path needs about
120 ps for hold. It has four HB4 cells, 133 ps at FF with 46.4 ps of hold
slack left over, and they take 350 ps at SS. These paths missed at the
clock tree stage already (-21.1 ps), so they are not the spine's, and they
stay open.

Spine rows in the combined flow
-------------------------------

The cluster's grid with its straps clear of the pin edges, the padding at
global placement, the folded spine and the held spine were each judged
alone at global route. With all of them in one build the first global route
took three spine hops off their row. ``clknet_spine_2``, ``clknet_spine_5``
and ``clknet_spine_6`` (the nets into ``spine_3/A``, ``spine_6/A`` and
``spine_7/A``) climb their channel on M3 to 163 um, cross the engine on M6
in the margin above it and come down in the next channel. The guides of
``clknet_spine_2``, whose pins both lie at 126.8 um, read:

.. code-block:: text

   M3 354.5 126.5 355.1 153.9
   M3 358.5 160.7 359.1 163.6
   M5 359.7 163.6 360.2 164.2
   M5 521.0 158.5 521.5 164.2
   M3 522.1 145.9 522.7 159.0
   M3 524.4 126.5 525.0 146.5

Nothing new stands in the spine's row. Over the engines the grid's M6
straps and the wires that cross the engines fill M6 to 87% between 80 and
130 um, where the engines' pins are, in the combined build and in the
folded spine's copy alike, and in both the spine's two routing rows carry
the long M6 guides of the same number of other nets (46). The router
routes the clock's trunk nets first, straight along M6, but its overflow
rounds (nine in both builds) rip up every net through a full edge and route
it again. A hop that is ripped up comes back after the other nets have
taken the free tracks of its row, and then goes round the engine. A route
of the same database with the overflow rounds left out
(``-congestion_iterations 0 -allow_congestion``, in a session of its own)
shows this: it ended with a total overflow of 24,119, and every spine and
return hop lay on its row, none of their guides above 127.1 um (153.9 um for
the return spine). Which hops are ripped up depends on the placement: the
spine's buffers stand 1.0 um further west than in the folded spine's copy,
and two sites of padding had already sent ``clknet_spine_5`` round in the
grid's runs. The lock on the spine's cells cannot help, since the hops
leave before the repairs.

The global route stage now checks each held net after the first route. A
net whose guides reach more than 2 um above or below its pins has left its
row (its driver's height on M6, from its westmost to its eastmost pin).
Such nets, with every other net that has an M6 guide within 0.6 um of that
row, are routed again incrementally, and the held nets, as clock trunk
nets, are routed first into the row that the others have left. The
incremental router takes a net up again only when one of its pins lies in
another routing cell than before, so one standard cell of each such net is
moved up by one routing cell (0.57 um) and routed, then moved back and
routed again. Only the second route is kept, and the check is repeated up
to three times. A first version reconnected one pin of each net instead.
The router then took none of them up again, and the guides stayed as they
were (``604.2 um of them off M6`` after each of three passes).

.. code-block:: text

   RESULT held clock nets at first route: 14 nets, 2628.8 um of guides, 604.2 um of them off M6
   RESULT held clock nets, pass 1: 3 nets off their rows (clknet_spine_2 clknet_spine_5 clknet_spine_6), 18 other nets in them, 21 cells moved
   RESULT held clock nets after pass 1: 14 nets, 2371.2 um of guides, 319.8 um of them off M6
   RESULT held clock nets after repair: 14 nets, 2371.2 um of guides, 319.8 um of them off M6

The 319.8 um off M6 are the via stacks and the drops to the taps, as in the
folded spine's copy (320.3 um). The 18 nets that were routed again are
crossing wires. The crossings' figures are unchanged at global route
(61 over 256 ps, worst 411.4 ps) and after repair come to 20 over 256 ps
with 320.0 ps at worst (the combined build: 22 and 325.1 ps).

Both columns ran the global route stage from the combined build's clock
tree database (``4_cts.odb``). The combined build's column is its own run,
and the other ran from this worktree on four threads, twice, with the same
stage lines (702 s and 709 s). The stage lines are
at both corners with the flow constraints. The spine's slew, the port
registers and the timing from the functional constraints come from a
session for each corner on the stage's database with its global route
parasitics:

================================================ ============== ==============
global route after repair                        combined build  spine rows
                                                                 routed again
================================================ ============== ==============
held guides off M6, first route, after repair    604.2, 604.2   319.8, 319.8
worst slew on the spine, SS                      293.9          162.2
worst slew on the spine, FF                      289.1          148.4
setup at SS, WNS (TNS), stage                    +4.9 (0)       -20.0 (-289.7)
setup at SS, WNS (TNS), functional               +4.9 (0)       -25.0 (-661.2)
hold at SS, stage                                +18.7          +26.5
hold at FF, stage                                -38.1          +7.7
setup and hold before repair, stage              -130.5, -22.9  +12.1, -8.1
engine clock pins, SS                            808 to 970     734 to 756
mean register clock arrival, SS                  1,259.9        1,090.2
port registers from the mean, SS (worst)         -86.2 (91.6)   +10.3 (15.2)
port registers from the mean, FF (worst)         -66.8 (72.3)   +18.9 (23.5)
cells added in repair                            905            679
stage time                                       842 s          702 s
================================================ ============== ==============

The worst slew on the spine was at ``spine_3/A`` in the combined build
(``spine_7/A`` 291.8 ps, ``spine_6/A`` 283.0 ps) and is now at
``return_3/A``, as in the raised return spine's run. The port figures are
the mean of the dispatch's 283 port registers against the mean over all
7,540 core-clock registers, as above. The combined build's hold miss at FF
ran from ``u_channel5.ready_out[4]_reg`` to ``u_channel6.ready_out[4]_reg``
across the late hop ``spine_7``, and it is gone.

The setup miss at SS is the input class described above: every failing path
runs from ``in_tdata`` into ``u_dispatch.beat_data`` (``in_tdata[241]`` at
-20.0 ps). Its budget counts from the mean register arrival, which the
combined build's late east end had moved 170 ps later, so the +4.9 ps of
that build came from the broken spine. These paths stay open, as above.

Hold at ``in_tready``
---------------------

The one hold miss at FF (-2.6 ps) runs from ``u_dispatch.ready_reg`` at
the west end to ``in_tready``, whose budget counts from the mean arrival,
so it is the skew above seen from the other side. The hold ECO stage
(``flow/eco_hold.tcl``) skipped output ports. It now treats a port like a
pin: it first gives the path's cells a slower flavour, and where that is
not enough it puts a hold cell in front of the port's buffer, which stays
the port's driver. On a copy of the last layout's ECO database, with the
stage's detailed route left out:

.. code-block:: text

   HOLD ECO in_tready: SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, hold 6.4 ps
   RESULT hold ECO: 88 cells given a slower flavour, 36 endpoints still under the margin
   RESULT hold cells unplaced ff setup WNS 225.8 ps, TNS 0.0 ps, hold WNS 5.1 ps
   RESULT hold ECO: 36 hold cells inserted, 0 endpoints still under the margin

The stage had left ``in_tready`` at -1.6 ps. A second copy with the margin
raised to 12 ps took the port through a second slower flavour (its HB4) to
13.8 ps, so the insertion in front of a port's buffer was run alone on the
same copy: an HB2 in front of ``output291`` took ``in_tready`` from -1.6 ps
to +11.8 ps of hold at FF and its setup slack from 125.1 ps to 90.7 ps, with
``output291`` still driving the port.

Scan outputs
------------

Each chain's end now passes an AND gate with ``test_mode``
(``scan_out_gate_K``) before its port, added by the scan stitching
(``flow/chains.tcl``). The gate is created at the scan stage, so that the
ports get their buffers from ``buffer_ports`` at global placement, and the
second stitch moves only the gate's chain input. On the placed copy every
``scan_out`` is driven by its buffer (``output566`` to ``output574``),
behind its gate, in the collector's fence. In the functional mode the
outputs are held low and the chain ends drop out of the port registers.
``flow/check_targets.tcl`` traces the chains through the gate. Its earlier
version ends every chain there (``FAIL scan_chains: ... {941 (lost)}``), and
the new one passes its ten targets on the placed copy. An early sign-off run
on the placed copy (``signoff run ... --early``) passed lock, placement,
constrained, exceptions and sdc.

The sign-off configuration needs no new entry for the gates: its
``[[inserted]]`` entry already names ``scan_out*`` among the ports that scan
rewires, so equivalence does not compare them, and in each mode the gate's
``test_mode`` input is held by case analysis, so the crossings search sees
a constant in the functional mode and the chain in shift.

Slew across the engines
-----------------------

The 88 pins over the slew limit at SS are the far ends of nets that run
from a buffer in one channel to a buffer or gate in the next, across an
engine, with no room for a repeater between. Each has about 160 um of M6 and
60 um of M3, M5 and M7, and global route had taken every one along the same
layers that the router later used (guides and wires agree within 2 um a
layer). Only the parasitics differ:

=============================================== ======== ======== ========
slew at the 88 pins, SS (ps)                    least    mean     most
=============================================== ======== ======== ========
global route, kit's layer values                168      196      245
extracted, last layout                          320      342      392
=============================================== ======== ======== ========

Fitted over those 88 nets, extraction gives M6 over the engines 15.6 ohm
and 0.290 fF a micron, against the kit's 11.9 ohm and 0.176 fF: those wires
lie side by side over the engines. With the fitted values global route's
estimate of the 88 pins comes to 0.86 to 1.06 of the extracted slew (mean
0.94; the drivers were one flavour slower at global route), and it puts 178
pins over the limit (worst 401.7 ps) where it had put none. The fitted
values do not serve the clock nets, which are routed with double spacing: on
the same database they moved the mean register arrival from 997 ps to
1,252 ps at SS, where extraction gives 997 ps. The global route stage
therefore uses them only to judge the nets whose pins lie more than 150 um
apart (2,507 nets).

M7 is vertical in this kit, so it cannot carry the crossing, and the drivers
are already BUFx12f. M6 allows the widths 0.032 um and 0.160 um. A crossing
net whose fitted slew exceeds the repair's target (320 ps less the margin of
20%) gets the wider width on M6 and is routed again. On the first copy's
global route:

.. code-block:: text

   RESULT crossings at global route: 2507 nets, 65 over 256 ps, worst slew 409.7 ps
   RESULT crossings: 65 nets given the crossing rule
   RESULT crossings after repair: 2507 nets, 34 over 256 ps, worst slew 320.0 ps

In that session the estimate of a net takes the wider rule only once the
router has taken the net up again. Read back in a session of its own, where
every net's estimate comes from its guides, the same database gave 4 nets
over 256 ps and 310.5 ps at worst, so no crossing over the limit of 320 ps.

A second copy also gave each widened net's driver the largest buffer, to
make sure that the router takes the net up again. Legalizing the larger
buffers moved their neighbours in the channels, the router took those nets
up as well, and 708 crossing nets came out over 256 ps (worst 535.5 ps).
That copy was stopped, and the driver stays as it is.

What was not run
----------------

No detailed route, extraction or sign-off run was made with these changes,
so the figures in ``signoff/pending`` stand. The spine rows were judged on
the combined build's clock tree database alone, not on a build from an
empty folder, and the other nets that they route again have not been
through the detailed router. On the last layout extraction
put the port registers about 30 ps earlier than global route; whether the
held spine keeps that offset is open until the cluster is routed and
extracted again. The wide M6 rule has not been
through the detailed router, whose convergence on this layout is still
open, and the kit's capacitance is taken for the wider wire. The hold ECO's
change was run on a copy of the last layout without its detailed route.

Input ports into the dispatch, at global route
----------------------------------------------

With every fix in the main build, global route gave setup -20.0 ps at SS
(TNS -289.7 ps), all on ``in_tdata`` into ``u_dispatch.beat_data``. Before
its repair the same database stood at +12.1 ps of setup and -8.1 ps of hold
at FF on 678 endpoints, the same registers. The input budget counts from the
registers' mean clock arrival, which the reference pin carries without
common-path credit, so the 5% OCV on a tree of about 1.1 ns costs these paths
about 110 ps of setup at SS and 70 ps of hold at FF. The data path must
therefore fall within a window of about 40 ps at FF, and the repair filled it
with one HB4xp67 a path (88 ps at SS, about 35 ps at FF):

.. code-block:: text

   hold10629/Y (HB4xp67_ASAP7_75t_L)     87.89   1653.74 v
   ...
   -19.99   slack (VIOLATED)   in_tdata[241] -> u_dispatch.beat_data[241]_reg/D

The hold repair of the global route stage now takes the two smallest hold
cells and keeps a setup margin of 30 ps (level settings ``grt_hold_cells``
and ``grt_hold_args``). Two copies of the stage were run from the same clock
tree database:

=========================================== ============ ============ =========
global route repair                         SS setup     FF hold      cells
=========================================== ============ ============ =========
all four hold cells, no setup margin        -20.0 ps     +7.7 ps      679
all four hold cells, setup margin 30 ps     +9.3 ps      -2.1 ps      540
HB1xp67 and HB2xp67, setup margin 30 ps     -1.2 ps      +7.6 ps      685
=========================================== ============ ============ =========

The third is in the flow. Its one setup miss (``in_tdata[215]`` into
``beat_data[215]``, -1.2 ps) is left to the ECO stage's flavour swaps after
extraction. The detailed route was started from it.
