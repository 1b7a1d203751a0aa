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
