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
ECO stages ran, and was still running when this record was written.
