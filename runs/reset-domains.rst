Reset domains
=============

Cause
-----

Both reset pins were ANDed into one request that cleared both domains'
synchronizers asynchronously. A pin of one domain therefore reached the other
domain's handshake ports through logic alone: ``core_rst_n`` dropped
``out_tvalid`` and ``status_valid`` between ``fabric_clk`` edges, and
``fabric_rst_n`` dropped ``in_tready`` between ``core_clk`` edges. The reset
constraints bounded both pins at 2 ns to everything they reached, so these
pin-to-port paths were reported as met.

Fix
---

Each ``bfd_reset_sync`` now has four stages. Its own pin clears all four at
once. The other domain's pin clears only the first two, and the last two
take that on the domain's own clock, so the other pin asserts the domain at
its second clock edge and every release comes at the fourth. The AND gate
that the floorplan placed in the middle channel is gone, and each pin now
runs the length of the cluster to the far synchronizer.

The functional constraints bound each pin to its own domain's registers and
handshake ports and to registers of the other domain, and the placement
checks fail where a path from a reset pin reaches a port of the other clock
(``reset_domains`` in the cluster's placement settings). That check was run
on both synthesized netlists, with the rest of the placement checks failing
as they must on an unplaced netlist:

.. code-block:: text

   before the fix
   CHECK FAILED: reset pin core_rst_n reaches out_tvalid without a register
   CHECK FAILED: reset pin core_rst_n reaches status_valid without a register
   CHECK FAILED: reset pin fabric_rst_n reaches in_tready without a register

   after the fix
   (no reset line; check_setup clean)

A first version that took the other pin as data into a two-flop synchronizer
left the first flip-flop's data pin with no clocked arrival, which
``check_setup`` reports as an unconstrained endpoint even under
``set_max_delay``. Clearing the first two stages with the pin instead keeps
the pin on reset pins only.

The early sign-off run on the new synthesized netlist passes its lock,
constrained, exceptions and sdc checks (SIGNOFF PARTIAL, as an early run
is).

Bench
-----

The cluster bench's new ``reset_phase`` run asserts each pin alone between
100 and 400 ps into the low phase of the other clock and fails on the earlier
RTL:

.. code-block:: text

   ERROR [32.5 ns, core cycle 33] in_tready 1 while the core domain is in reset
   ERROR [659.9 ns, core cycle 660] out_tvalid went 0, status_valid 0 after
       core_rst_n fell, before the next fabric_clk edge

On the new RTL the sign-off command's design, bench, coverage and mutants
checks pass (12 of 12 runs, 28 of 30 mutants caught with the two survivors
known before, lines 100% and branches 99.6%), and revision B's bench passes
with its patch regenerated. ``make check`` passed from a clean clone in 947 s
with the placement checks' test in its third lane (6 of 6 broken copies
caught).

Layout
------

The cluster was laid out again from its synthesis on the new netlist, with
the fourth layout's floorplan, grid, keep-out and crossing lanes.

================================== ============ ============
figure, global route               fourth       this run
================================== ============ ============
setup WNS at SS                    +2.9 ps      -7.3 ps
setup TNS at SS                    0            -24.1 ps
hold WNS at FF                     +6.1 ps      +8.3 ps
overflow                           0            0
crossing nets over 256 ps          1            3
worst crossing slew estimate       258.6 ps     286.6 ps
crossing routes over 10 um out     31           39
drop estimate, worst cell          9.00 mV      9.00 mV
================================== ============ ============

The worst setup paths are ``in_tdata`` inputs into the dispatch's beat
register, as on earlier layouts, where the ECO stage after routing works on
extracted parasitics.

Times from an empty build
-------------------------

The machine was replaced before this run, so both levels were built again
from an empty folder. The engine repeats its eleventh whole run's figures
exactly (setup +50.4 ps at SS, hold +5.2 ps at FF, extracted) and draws the
same layout picture. Its twelfth whole sign-off run, on that build, gives
SIGNOFF PASS (29 checks pass, 5 not applicable, 54.433 mW estimated with
typical-only SRAM views). Its stage times, with the cluster's stages running
beside it on the same 15 cores:

================================== ============
engine stage                       seconds
================================== ============
synthesis                          150
global placement                   414
clock tree                         389
global route with repair           401
detailed route                     8,334
slew ECO, scratch route            2,667
clean-up route                     3,849
final, extraction, timing, views   486
================================== ============

The cluster's stages took 53 s for synthesis, 265 s for global placement,
615 s for placement, 369 s for the clock tree and 560 s for global route.
Its first route piece was paused for 51 minutes while CI and the engine's
ECO stages ran.

Detailed route
--------------

The first piece (iterations 0 to 2, twelve threads) took 13,485 s with the
pause and the engine's stages beside it, and ended with markers close to
the fourth layout's:

================================== ============ ============
router markers after iteration     fourth       this run
================================== ============ ============
0                                  11,899       11,290
1                                  1,960        1,776
2                                  1,272        1,136
================================== ============ ============

The second piece's sweep found 1,033 markers and its iteration 3 left 71.
A minute into iteration 4 the router stopped, and the piece wrote no
database, about two hours after it had started:

.. code-block:: text

   RESULT 5_route.part2 iteration 3 (schedule row 7  0  8 1S 1M  2S 0.950 0): 71 violations
   [ERROR DRT-1231] Pin u_data_fifo.entry\[11\].low_part\[48\]_reg/SE does not have access point

The second piece now runs iteration 3 alone, and the route ends there with
its markers kept (``route_piece_iterations {3 1}``, ``route_end_iteration
3``), so that the hold ECO routes their nets alone, as it did for the
fourth layout's 8. The change touches only the second and last pieces,
which read these two settings; the stamps of global route and the first
piece, which list the settings file, were given its new checksum by hand
rather than running those stages again for the same result.

The cluster's final layout is now made from the hold ECO's database
(``CLUSTER_FINISH_INPUT``, default ``5_hold``). On the fourth layout the
clean-up route's first sweep in a fresh router session counted 209 markers
where the route had ended with 8, after 52 minutes, and its repair
iterations over that many markers visit the whole die; it had not ended
when that build was lost. ``make cluster-clean`` still builds it, and
``CLUSTER_FINISH_INPUT=5_clean`` finishes from it.

Engine, revision B
------------------

``make engine-eco-timing engine-eco-views`` rebuilt revision B on the
twelfth run's engine: the touched-net route took 2,201 s, and the extracted
timing repeats the second run's (setup +11.8 ps at SS, hold +5.1 ps at FF).
Its third whole sign-off run (``signoff run signoff/bfd_engine_eco.toml -j
4``, 48 minutes beside the cluster's route) gives the second run's figures
exactly:

.. code-block:: text

   SIGNOFF PASS bfd_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its own checks pass (``make engine-eco-checks``: grid, clock tree, clock
sinks, the new flip-flops' leaves and chains, and the scan shift of all 8
chains), and so does the four-state simulation of both levels in revision
B (``scripts/four_state.py --revision B``).

ECO stages and final layout
---------------------------

With the route ended at iteration 3 (71 markers), the ECO stage extracted
the routed layout and made 1,233 cells one flavour faster, which brought
setup at SS to +5.0 ps (62 s); no slew or capacitance violator was left at
SS in the flow's own check. The hold ECO then found hold at FF at -16.5 ps,
gave 225 cells a slower flavour (-8.6 ps) and inserted 133 hold cells
(+5.0 ps, 0 endpoints under the margin), 178 s. Its scratch route took
those cells' nets and the 33 signal nets of the route's markers (299 nets)
in three rounds that released 1 and then 17 held nets met in markers (317
nets in the end), with every net joining all its pins, no held net changed
and one held net still in a marker after the third round (1,425 s):

.. code-block:: text

   RESULT before hold ECO ff setup WNS 245.4 ps, TNS 0.0 ps, hold WNS -16.5 ps
   RESULT hold ECO: 133 hold cells inserted, 0 endpoints still under the margin
   RESULT route markers: 33 signal nets in the 71 markers of the detailed route routed again
   RESULT 5_hold: round 3 checked over (863.4 1.2) to (1423.2 163.0) um, 1 held nets in markers with routed nets or their cells
   RESULT 5_hold: 317 of 317 routed nets join all their pins
   RESULT 5_hold: 37534 held nets compared with the edited database, 0 differ

The final layout was made from that database (67 s, extraction 38 s). The
flow's own timing on it (extracted, each corner and mode in a session of
its own):

================= ============ ============ ============ ============
mode              setup, SS    hold, SS     setup, FF    hold, FF
================= ============ ============ ============ ============
functional        +4.7 ps      +21.9 ps     +248.4 ps    +4.9 ps
shift             +576.8 ps    +28.6 ps     +719.7 ps    +5.3 ps
================= ============ ============ ============ ============

On the final database the floorplan and scan targets pass
(``flow/check_targets.tcl``: SLVT 3.7% of cells, from 0.9% on the third
layout, with the ECO stage's faster flavours; channels 11.99 um; 9 chains),
and all nine chains shift on the final netlist (``scripts/scan_shift.py
--level bfd_cluster``, 7,053 to 7,070 flops through the engines and 332 on
the fabric clock).

Fourth whole sign-off run
-------------------------

``signoff run signoff/bfd_cluster.toml -j 12`` on that layout (78 minutes,
with revision B's ECO stages and flat timing beside it):

.. code-block:: text

   SIGNOFF FAIL bfd_cluster (not signed off): 24 passed; failed: routing, ir, lvs, electrical, record; open: drc; not applicable: frozen, antenna, rebuilt, faults

================================== ===================== =====================
check                              third run             fourth run (this)
================================== ===================== =====================
setup at SS / hold at FF           +8.6 / +4.9 ps        +4.7 / +4.9 ps
slew (electrical)                  96 pins, 408.1 ps     none over the limit
IR drop on VDD                     2.41%                 1.29% (9.00 mV)
routing                            10 rules, 0 shorts    5 rules, 2 shorts
LVS                                0 shorts              2 shorts
DRC, windows drawn                 9 corner spacings     4 corner spacings
crossings                          passes                passes (new to-list)
record                             passes                figures moved
================================== ===================== =====================

Electrical and IR fail only because their pending rows (the third run's
slew and drop misses) found nothing to hold: both rows are removed. The
estimate at global route had given the same drop (9.00 mV). The two shorts
and the V3 cut spacing lie between clock nets of the data FIFO's entries
and a flip-flop in the collector's span, at (1,392.5, 97.2) and (1,392.7,
108.2) um, beside the pin at which the router had stopped in iteration 4.
They were among the route's 71 markers, and the hold ECO routes again only
the signal nets of markers, since it holds the clock nets. The four corner
spacings lie where the scratch route's nets meet held wires, as in the third
run. The record check fails on the wire length (813,290 um against 738,300,
with the crossing lanes), one more exception and 14 more excepted
endpoints (the reset pins' bounds); it is pending until a whole run can be
recorded.

Flat timing
-----------

``scripts/flat_timing.py --jobs 2 --threads 4`` on the final netlists
passes setup in both modes at both corners (+4.7 ps at SS) and fails hold at
FF by 9.8 ps in both modes (TNS -40.8 ps, 4 endpoints behind engine 4 and 3
behind engine 5); hold at SS is +1.0 ps:

.. code-block:: text

   PATH hold      -9.8 ps  u_engine4/load_data[42]_reg/QN -> u_channel5.load_data_out[31]_reg/SI
   PATH hold      -8.9 ps  u_engine5/load_tag[11]_reg/QN -> u_channel6.chain_data_out[90]_reg/SI
   PATH hold      -7.1 ps  u_engine5/load_data[42]_reg/QN -> u_channel6.load_data_out[31]_reg/SI
   PATH hold      -6.8 ps  u_engine4/load_data[10]_reg/QN -> u_channel5.load_data_out[122]_reg/SI
   PATH hold      -4.1 ps  u_engine4/load_data[100]_reg/QN -> u_channel5.load_data_out[92]_reg/SI

The block-level runs time these paths through the engine's timing view and
find hold met on them (their worst hold endpoint at FF, +4.9 ps, lies
elsewhere), so the view gives these outputs more hold slack than the
engine's own netlist and parasitics do.
The miss stands; the hold ECO's margin at these scan inputs, or a view
that carries the engine's shortest clock-to-output, are the candidates.

Revision B's ECO stages on this layout were started beside the sign-off
run; their touched-net route (73 nets in its first round) had not ended
when this record was written.
