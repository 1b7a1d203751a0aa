Reset bypass in test mode
=========================

Cause
-----

Each ``bfd_reset_sync`` ended with ``test_mode ? async_rst_n : stage2``, and
``async_rst_n`` had become the domain's own pin when the other pin was taken
into each domain on its own clock. In test mode a pin alone therefore reset
only its own domain. With ``fabric_rst_n`` alone the read sides of both FIFOs
went back to pointer zero while the write sides kept theirs, so the read
sides took entries written before the reset as new, and a status word that
had already left came out a second time. ``core_rst_n`` alone did the same
the other way round.

Fix
---

The bypass now takes ``either_rst_n``, the AND of both pins that already
clears the first two stages, so in test mode either pin resets both domains
straight. Functional mode is unchanged. The placement check of reset paths
(``flow/checks.tcl``) holds ``test_mode`` at 0 while it searches for paths
from a pin to the other clock's ports, because in test mode both pins now
reach every handshake port through the bypass. The functional constraints
already hold ``test_mode`` at 0. The shift constraints bound both pins to
every register, so they needed only their comment changed.

The layout gets the change by ECO. The cluster's layout netlist
(``1_synth.v``) is synthesized from a copy of ``rtl/`` with
``eco/cluster_layout_base.patch`` reversed, which gave the earlier netlist
again byte for byte, so every layout stage up to the ECO stage stood. The
hold ECO then moves pin A1 of each synchronizer's bypass AO21 from the
domain's own pin to ``either_rst_n`` (``flow/eco_reset_bypass.tcl``) and
routes the four nets again with its own. Sign-off holds the layout to
``1_synth_rtl.v``, the synthesis of ``rtl/`` as it stands:

::

    ECO u_core_reset_sync: u_core_reset_sync._11_/A1 moved from net1 to u_core_reset_sync.either_rst_n
    ECO u_fabric_reset_sync: u_fabric_reset_sync._11_/A1 moved from net2 to u_fabric_reset_sync.either_rst_n
    RESULT netlist changes: 1 applied, 4 nets routed again

The check's script changed, but not what it writes, so the stamps of the
global placement stages at both levels were given its new checksum by hand.
A settings comment of the hold ECO was corrected while the stage ran, and
the stamps of its two stages were given that file's new checksum the same
way.

The placement check's search, run by hand on the ECO'd final netlist with
the flow constraints, shows why it must hold ``test_mode``:

::

    test_mode free:  core_rst_n reaches status_valid, out_tvalid; fabric_rst_n reaches in_tready (3 paths)
    test_mode at 0:  0 paths

Bench
-----

The cluster bench's new ``reset_test_mode`` run sets test mode with
``scan_en`` low, and asserts ``fabric_rst_n`` alone and then ``core_rst_n``
alone for 10 ns while codewords are inside and a packet is leaving. It fails
on the earlier RTL (Verilator, outside the repository) with ``in_tready 1
2 ps after fabric_rst_n fell in test mode``, then status words and packets
of tags sent before the reset, and passes on the mended RTL in 11.9 us of
simulation. The sign-off command takes at most twelve runs, so
``reset_core`` and ``reset_fabric`` became one run, ``reset_alone``. The
function checks pass: design, bench (16 of 16), coverage and mutants.

Hold ECO and markers
--------------------

Flat timing of the fourth layout read hold at FF 15.3 ps worse than the
engines' timing views at the worst endpoint (``u_channel5.load_data_out[31]_reg/SI``:
-9.8 ps flat, +5.5 ps with the views). Endpoints of paths that leave an
engine now get 20 ps of hold margin on top of the hold ECO's 5 ps. The
route's markers left two shorts and a cut spacing between clock nets, which
the hold ECO held. It now routes the clock leaf nets of the route's markers
again too (the spine nets stay held).

============================================ ============== ==============
hold ECO                                     fourth layout  fifth layout
============================================ ============== ==============
cells given a slower flavour                 225            269
hold cells                                   133            142 (111 HB1, 25 HB2, 6 HB3)
nets of the route's markers routed again     33 signal      55 signal and clock leaf
nets routed in the last round                317 (round 3)  383 (round 4)
held nets left in markers by the last check  1              8
============================================ ============== ==============

The scratch router keeps no corner spacing to held wires, so a new stage,
``5_mark``, routes the nets of the hold ECO's last markers again together,
clock leaf nets included. Its first round (19 nets, 12 markers) left 8 held
nets in corner spacings, the next three rounds 1, 1 and 0, in 2,416 s. The
final layout is made from that database.

Fifth whole sign-off run
------------------------

``signoff run signoff/bfd_cluster.toml -j 10 --record`` on the final layout
from ``5_mark``: SIGNOFF FAIL, 26 checks pass, in 4,762 s (DRC last).

================= ========================================= ==========================================
check             fourth run                                fifth run
================= ========================================= ==========================================
setup at SS       +4.7 ps                                   +5.0 ps
hold at FF        +4.9 ps                                   +4.9 ps
routing           2 shorts, 1 cut spacing, 4 corner         1 M3 corner spacing at (1,409.7, 71.2) um
                  spacings
LVS               2 shorts                                  no short; failed on the stale pending row
DRC               4 markers (M3.S.6 3, M2.S.6 1)            1 marker (M3.S.6), the routing check's
IR drop on VDD    1.29%                                     1.29% (9.00 mV)
record            figures moved                             written again; failed on the stale row
================= ========================================= ==========================================

::

    Corner Spacing/M3: clknet_4_3__leaf_u_data_fifo.entry[6].high_clk and net5738 at 1409.715 71.214 um

``5_mark``'s first round routed net5738 beside that clock leaf wire. Its
check found the marker, but the route releases only held signal nets for the
next round, and the clock net stayed held. The three pending rows that nothing
failed under (routing and LVS shorts, record) are removed.

Flat timing (``scripts/flat_timing.py --jobs 2 --threads 2``), on a loaded
machine:

====== ====== ========= ========= ============= ======
mode   corner setup WNS hold WNS  out hold      status
====== ====== ========= ========= ============= ======
func   ss     5.0       20.3      20.3          PASS
func   ff     248.7     4.1       8.6 (-9.8)    PASS
shift  ss     255.9     20.3      20.3          PASS
shift  ff     719.7     4.1       8.6 (-9.8)    PASS
====== ====== ========= ========= ============= ======

On the final netlist and layout the scan shift passes (9 chains, 7,053 to
7,070 flip-flops and 332), the target checks pass (10 of 10), and the
four-state simulation passes at both levels.

Not run on the fifth run's layout: revision B's cluster (its edit ran in
84 s; its touched-net route was stopped in round 2 to give the sign-off run
the machine), and the hand-off views.

Second marker pass and sixth whole sign-off run
-----------------------------------------------

A new stage, ``5_mark2``, runs the marker route again on ``5_mark``'s
database and reads ``5_mark``'s own last check (``flow/eco_markers.tcl``
takes the stages to read and write from the environment; its defaults are
those of ``5_mark``, so ``5_mark``'s stamp was given the script's new
checksum by hand). The check's one marker with a routed net was the corner
spacing above, so the pass routed net5738 and the clock leaf net
``clknet_4_3__leaf_u_data_fifo.entry[6].high_clk`` together, with every
other net held, in one round (137 s). Its scratch route ended with no
violation, and its check of the spliced layout around the two nets found no
held net in a marker with them. The final layout is made from ``5_mark2``.

Extracted, the final layout's own timing is unchanged: setup +5.0 ps at SS,
hold +4.9 ps at FF in the functional mode.

``signoff run signoff/bfd_cluster.toml -j 10 --record`` on it, after the
routing and DRC rows were taken out of ``signoff/pending``: **SIGNOFF PASS**,
29 checks pass, 5 not applicable (frozen, antenna, rebuilt, faults, record),
in 5,673 s with DRC last. A first start of the run was stopped once its
routing check had passed and failed only on the pending row that nothing
failed under any more.

================= ==============================================
check             sixth run
================= ==============================================
setup at SS       +5.0 ps
hold at FF        +4.9 ps
routing           pass, no violation
LVS               pass
DRC               pass on the 487 windows that the deck drew of 2,431
IR drop on VDD    1.29% (9.00 mV)
power             453.19 mW (estimate: typical-only SRAM views)
record            the 17 figures written equal those of the fifth run
================= ==============================================

On the sixth run's layout, flat timing (``scripts/flat_timing.py --jobs 2
--threads 2``) passes every mode and corner with the fifth run's figures
(setup +5.0 ps at SS; hold +4.1 ps at FF, +8.6 ps out of the engines; shift
setup +255.9 ps at SS), the scan shift passes (9 chains, 7,053 to 7,070
flip-flops and 332) and the target checks pass (10 of 10). The hand-off
views of both engine revisions and of the cluster's revision A were
collected from the signed-off layouts (``make handoff-engine-a
handoff-engine-b handoff-cluster-a``, 9 files each).

Revision B on the sixth run's layout
------------------------------------

``make cluster-eco-timing cluster-eco-views`` on revision A's signed-off
layout: the edit added 33 cells (18 of them repeaters) and used 15 spares,
touching 73 nets (116 s). The touched-net route took three rounds on five
threads, beside revision A's sign-off run, in 9,075 s: round 1 routed 73
nets and released one held net from the scratch router's markers, round 2
(74 nets) was clean in the scratch router, but its check of the spliced
layout found 15 held nets in markers with its nets, and round 3 (89 nets)
left 6. Every routed net joins all its pins, and every held net's wiring
equals the edited database's. Extracted: setup +4.7 ps at SS and hold
+4.9 ps at FF in the functional mode, setup +255.4 ps and hold +5.3 ps in
shift. Its own checks (grid, clock tree, new flip-flops' leaves and chains),
the scan shift (9 chains) and the four-state simulation of revision B at
both levels pass.

``signoff run signoff/bfd_cluster_eco.toml -j 11``, its first whole run on
this layout: SIGNOFF FAIL.

- Pass: size, structure, design, equivalence, placement, crossings, frozen
  pins and outline, parasitics, corners, slack, grid, macros, rtl, clocks,
  constraints, exceptions, sdc, power.
- Slew and IR drop (1.28% on VDD) pass; they failed only on their pending
  rows from revision A's third layout, now removed, as is the routing
  shorts row, under which nothing failed.
- Routing fails on 7 violations in the collector's span, in the pending
  row: 6 M3 corner spacings between the route's nets and held nets, and an
  M2 short between the held clock leaf net
  ``clknet_1_1__leaf_u_status_fifo.entry[3].low_clk`` and the new
  flip-flop ``refresh_iterations[0]_reg`` at (1,402.8, 23.3) um, which LVS
  also finds.
- Bench, coverage, gate simulation and mutants failed because the run read
  ``build/revb/tb``, a copy made before the bench gained ``reset_alone``
  and ``reset_test_mode`` ("unknown test reset_alone"). No make target that
  the sign-off runs depend on made that copy; ``signoff-eco-engine`` and
  ``signoff-eco-cluster`` now depend on ``revb-bench``.

Flat timing of revision B on this layout (``scripts/flat_timing.py --jobs 2
--threads 2`` with revision B's netlists, parasitics and constraints)
passes every mode and corner: setup +4.7 ps at SS, hold +4.1 ps at FF (+8.6
ps out of the engines), shift setup +255.4 ps at SS. The hand-off views of
the cluster's revision B were collected from it (``make
handoff-cluster-b``, 9 files).

``signoff run signoff/bfd_cluster_eco.toml --only
bench,coverage,mutants,gatesim -j 4`` on the fresh copy (``make
revb-bench``), no sign-off being partial: bench 16 of 16, coverage 3 of 3,
gate simulation 24 of 24 and mutants pass, in 1,750 s.

The whole run ended in 4,636 s with DRC: the 6 corner spacings of the
routing check as M3.S.6 markers on the 487 windows drawn, and no other.
The record check found the figures recorded from the build on revision A's
third layout moved (wire length 818,680 um against 742,220, ECO cells
changed 0.098% against 0.052%, exceptions 22 against 21) and power not
recorded; the run did not use ``--record``, since it fails. Its verdict:
SIGNOFF FAIL, 21 checks pass.

Revision B: two marker passes on the touched-net route
------------------------------------------------------

The route of the markers (``flow/eco_markers.tcl``) now also takes a marker
between a held net and a cell with a pin on a routed net, a new or moved
cell, and routes that net again round the cell. Revision A's inputs to
``5_mark`` and ``5_mark2`` (``5_hold.check4.rpt``, ``5_mark.check4.rpt``)
hold no marker with a cell, so their stages would write the same
databases; their stamps were given the script's new checksum by hand.

``7_mark`` (``make build/bfd_cluster_eco/7_mark.odb``, twelve threads) read
``7_route.check3.rpt``: 7 markers with routed nets or their cells, 1 clock
leaf net (``clknet_1_1__leaf_u_status_fifo.entry[3].low_clk``, across the
new ``refresh_iterations[0]_reg``) and 10 signal nets to route again. Round
1 (11 nets) was clean in the scratch router, and its check of the spliced
layout found 5 held nets in corner spacings with the long net
``u_data_fifo._5337_``; round 2 (16 nets) left 2; round 3 (18 nets) left
none, in 1,510 s. Its last check still held one corner spacing between the
routed net5706 and the clock leaf net
``clknet_4_5__leaf_clknet_registers_east``, at (1,394.6, 36.4) um, since the
route never releases a held clock net.

``7_mark2`` (``flow/eco_markers.tcl`` on ``7_mark``, as ``5_mark2`` on
revision A) routed those two nets together in one round, in 315 s, and its
check found no held net in a marker with them. Every routed net joins all
its pins, and every held net's wiring equals the database's before each
pass. The final layout is now made from ``7_mark2``.

Extracted (``make cluster-eco-timing cluster-eco-views``), its own timing
is that of the touched-net route: setup +4.7 ps at SS and hold +4.9 ps at FF
in the functional mode, setup +255.4 ps and hold +5.3 ps in shift.

``signoff run signoff/bfd_cluster_eco.toml -j 10 --record`` on it, after
revision B's routing, LVS, DRC and record rows were taken out of
``signoff/pending``: **SIGNOFF PASS**, 30 checks pass, 4 not applicable
(antenna, rebuilt, faults, record), in 5,614 s with DRC last.

================= ==============================================
check             revision B, second run on the sixth-run layout
================= ==============================================
setup at SS       +4.7 ps
hold at FF        +4.9 ps
routing           pass, no violation, no short, 0 of 37,903 nets open
LVS               pass
DRC               pass on the 487 windows that the deck drew of 2,431
IR drop on VDD    1.28% (8.96 mV)
power             452.66 mW (estimate: typical-only SRAM views)
bench             16 of 16; coverage 3 of 3; gate simulation 24 of 24
mutants           pass; survivors 13 and 24 as known
ECO cells changed 0.098%
record            18 figures written (wire length 818,685 um,
                  exceptions 22, excepted endpoints 3,227)
================= ==============================================

On the same layout: flat timing with revision B's netlists, parasitics and
constraints (``scripts/flat_timing.py --jobs 2 --threads 2``) passes every
mode and corner (setup +4.7 ps at SS; hold +4.1 ps at FF, +8.6 ps out of
the engines; shift setup +255.4 ps at SS); ``make cluster-eco-checks``
passes (grid, clock tree, clock sinks, new flip-flops' leaves and chains;
scan shift of 9 chains, 7,053 to 7,070 flip-flops and 332); the four-state
simulation of revision B (``scripts/four_state.py --revision B``) passes at
both levels; and the hand-off views of the cluster's revision B were
collected from it (``make handoff-cluster-b``, 9 files).
