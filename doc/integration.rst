Integration notes
=================

``bfd_cluster`` is a hard block for the controller's floorplan: a strip
1,427.004 um wide and 164.16 um high between the NAND channel sequencers
(west) and the buffer manager (east), holding eight ``bfd_engine`` blocks in
one row. Its GDS contains the engines' layouts. It is delivered in two
revisions with the same outline, pins and port timing.

Hand-off views
--------------

You receive each level and revision as a folder of views, which
``make handoff`` collects from the final layouts into
``build/handoff/LEVEL/REVISION/`` (``A`` or ``B``). The targets
``handoff-engine-a``, ``handoff-engine-b``, ``handoff-cluster-a`` and
``handoff-cluster-b`` collect one folder each. Every folder holds a
``MANIFEST`` that gives each file's size, its SHA-256 and the stage that
made it.

============================== ================================================== ===================
file                           contents                                           made by
============================== ================================================== ===================
``LEVEL.gds``                  layout; the SRAM macros' cells are empty, because  ``6_final``
                               the kit has no layout for them
``LEVEL.lef``                  abstract: pins, and every layer that the level      ``6_views_ss``
                               uses blocked over the whole outline
``LEVEL_ss.lib``,              timing model at each corner, with no driving cell  ``6_views_CORNER``
``LEVEL_tt.lib``,              on the clock pins and both test controls free      (engine),
``LEVEL_ff.lib``                                                                  ``6_handoff_CORNER``
                                                                                  (cluster)
``LEVEL.v``                    netlist, without fill and taps                     ``6_final``
``LEVEL.spef``                 parasitics of the level's own nets                 ``6_spef``
``LEVEL_func.sdc``,            constraints of each mode as read on the final      ``6_sdc_MODE``
``LEVEL_shift.sdc``            layout
============================== ================================================== ===================

Each timing model is written in an OpenROAD session of its own, because with
several corners loaded the fast model takes the slow corner's clock to
output. The models carry no driving cell on the clock pins, because the
model writer counts that cell's delay into every arc, and your own clock
driver would then be counted twice. Left in, it added up to 15.9 ps at SS
to the clock-to-output arcs and hold requirements of the engine's model and
took 12.6 ps from every setup requirement, and up to 44.5 ps in the
cluster's model on ``fabric_clk``. The engine's own views already meet this.
The cluster's constraints set a driving cell on both clock pins in every
session, so its hand-off models come from stages of their own
(``flow/handoff_views.tcl``), which take the driving cell off again before
they write.

One extraction serves all three corners, because the kit's extraction rules
hold a single set of resistance and capacitance. Use the same SPEF at SS, TT
and FF. The cluster's SPEF covers its own nets only: to time the cluster flat,
read both levels' netlists and give each engine instance the engine's SPEF of
the same revision.

The SDC of each mode is the committed constraints as OpenSTA reads them on
the final layout with all three corners loaded, written out again by
``write_sdc``. Each port budget there counts from a named register's clock
pin (``-reference_pin``), the register whose clock arrival lies nearest the
mean at all three corners, so the file does not need the sign-off command's
SDC procedures that the committed constraints source.

The hand-off targets read the final layouts as files and never start a
layout stage. Where a file is missing, they stop and name the target that
builds it: ``engine-backend`` and ``cluster-backend`` for revision A, and
``engine-eco-revb engine-eco-views`` and ``cluster-eco-revb
cluster-eco-views`` for revision B.

Placement and pins
------------------

Place the strip unrotated. The input stream, ``core_clk``, ``core_rst_n``,
``scan_en``, ``test_mode`` and every ``scan_in`` are on the west edge. The
output stream, the status link, ``fabric_clk``, ``fabric_rst_n`` and every
``scan_out`` are on the east edge. Each clock pin is
within 1 um of the middle of its edge. The long edges carry no pins. Signal
pins are on M4. The block routes on M1 to M7, so your routing over it starts
at M8.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the cluster's M7 straps: 0.544 um wide, upright, on a
10.8 um pitch for each net along the whole strip. Your M8 grid must join
every one of them. The grid below them is described in the specification.

The specification allows a static drop of 3% on each rail, counted from the
block's supply pins to every cell and SRAM pin. The drops of the cluster's
grid and of each engine's grid add, so the 3% is shared: 1.5% for the
cluster's grid down to the engines' M5 straps, and 1.5% inside each engine.
The drop of your own grid and bumps down to the M7 straps is not part of
it. The SRAM powers that the figures assume are those of the specification:
3 mW for each 256x128, 2 mW for each 128x64 and 1 mW for each 64x256.

========================== =============== ============ ==========================================
level                      power           static drop  run
========================== =============== ============ ==========================================
``bfd_engine``             54.46 mW        0.80%        engine's seventh whole sign-off run
``bfd_cluster``, engines   455.5 mW        1.29% VDD,   the cluster's sign-off on its first final
included                                   1.10% VSS    layout, with each engine at 54.66 mW
========================== =============== ============ ==========================================

Both rest on typical-only SRAM views and are estimates. Sign-off applied the
supply at every M7 strap, so a sparser feed from your grid adds a drop of its
own. The cluster's figure is not yet made on its current build.

Clocks and latencies
--------------------

=============== ========= ============= ====================================================
clock           period    pin           note
=============== ========= ============= ====================================================
``core_clk``    1.0 ns    west edge     input stream and every engine
``fabric_clk``  1.25 ns   east edge     output stream and status, asynchronous to
                                        ``core_clk``
scan clock      10 ns     both pins     ``shift`` mode
=============== ========= ============= ====================================================

The timing models give each clock's insertion delay to the registers behind
the ports, as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
of its pin. The port budgets count from the mean arrival over all of a
level's registers, and sign-off holds the port registers within 50 ps of
that mean, so clock the registers on your side of each port at about that
arrival. The cluster's core clock passes a spine of up to eight hops across
the strip, and the engines' own trees below it, so its mean arrival is about
one core period at SS. How the trees are built is in the specification.

============================================ ============ ============ ============ ============================
clock arrival at the registers (mean)        SS           TT           FF           run
============================================ ============ ============ ============ ============================
``bfd_engine``, ``core_clk``                 363.3 ps     270.7 ps     219.4 ps     engine's seventh whole
                                                                                    sign-off run
``bfd_cluster``, ``core_clk``                996.8 ps     789.7 ps     668.0 ps     cluster's first whole
                                                                                    sign-off run
``bfd_cluster``, ``fabric_clk``              205.7 ps     149.2 ps     118.9 ps     the same
``bfd_cluster``, ``core_clk``, current build 1,090.2 ps                             global route of the cluster
                                                                                    closure build
============================================ ============ ============ ============ ============================

The cluster's figures of its first whole run come from a layout that has
since been rebuilt, and its final views of the current build do not exist
yet. On that first layout, whose port registers missed the 50 ps, the
hand-off model's clock tree paths for the core clock were 537.6 to 710.6 ps
at SS, well before the mean.

Port budgets
------------

Your side of each port gets the part of the clock period that the
specification's port budget table leaves outside the block: 400 ps for the
input stream and ``in_tready``, 550 ps for the output stream, and 500 ps for
the status link, each counted from the block's mean register arrival, with
the setup uncertainty and 5% on-chip variation inside the block's part.
Every hold budget is 0 ps. The block's port registers are held within 50 ps
of that mean. The cluster's first whole run missed this at every corner
(54.2 ps at SS to 128.8 ps at FF). With the folded spine of the current build
they lie within 15.2 ps at SS and 23.5 ps at FF at global route.

Resets
------

Both reset pins are active low and may be asserted asynchronously, each
alone or both. Either one resets the whole cluster. Each pin clears its own
domain at once and reaches the other domain through that domain's
synchronizer, so the other domain's handshakes fall and rise only at its own
clock's edges. Hold a reset for at least 10 ns, and for at least four
``fabric_clk`` cycles where that clock runs below 400 MHz. The constraints
bound each reset pin at 2 ns and check no hold on it, so you can drive it
from any reset source on your side. What the ports do during and after a
reset, and what the buffer manager and the controller must do with a
codeword cut short by a reset, is given in the interface document.

Scan chains and modes
---------------------

========== =========================== ================ ==========================
mode       ``scan_en``, ``test_mode``  clocks           port budgets
========== =========================== ================ ==========================
``func``   0, 0                        1.0 and 1.25 ns  as above
``shift``  1, 1                        10 ns on both    4 ns outside, every port
========== =========================== ================ ==========================

In the ``shift`` mode both clock pins carry the tester's scan clock, the
reset synchronizers are bypassed so that each domain takes both reset pins
straight, and every clock gate passes the clock.
Each ``scan_out`` leaves through an AND gate with ``test_mode``, so the scan
outputs are 0 in functional operation.

========== =============== =============== ===================================== ===============
chain      in              out             registers                             length (A)
========== =============== =============== ===================================== ===============
0 to 7     ``scan_in[k]``  ``scan_out[k]`` dispatch, channel 0, engine 0's chain 7,053 to 7,070
                                           ``k``, channel 1, engine 1 and so on,
                                           the collector's core registers
8          ``scan_in[8]``  ``scan_out[8]`` the fabric-clock registers            332
========== =============== =============== ===================================== ===============

Chains 0 to 7 shift on ``core_clk`` and pass 764 or 765 flip-flops in each
engine. Chain 8 shifts on ``fabric_clk``, and its input pin is on the west
edge with the others. The lengths are those of the cluster's first whole
sign-off run, traced by the scan shift simulation on its final netlists.
Revision B adds one flip-flop to chain 6 of every engine and five to the
cluster's chain 4, as the ECO runs on the earlier layouts placed them.

Revisions
---------

========= =============================================== ================ ====================
revision  what it is                                      hand-off folder  sign-off
========= =============================================== ================ ====================
A         the frozen design that ``make`` builds          ``A``            ``bfd_engine``,
                                                                           ``bfd_cluster``
B         revision A with the early stop in every engine  ``B``            ``bfd_engine_eco``,
          and the read-refresh status bit, made as ECOs                    ``bfd_cluster_eco``
          on revision A's routed layouts
========= =============================================== ================ ====================

Both revisions share the outline, pins, port timing and register map, and
revision B's engine abstract must equal revision A's from its MACRO
statement on, or its build stops. Revision B's engines end a decode after
the first column that leaves the syndrome zero, which returns the same data
and status sooner. Firmware that is still qualifying the early stop can turn
it off with bit 8 of the register beat. Revision B's status word sets bit 27
for a codeword that converged in its last permitted iteration, for a read
refresh of its page. Revision A ignores bit 8 and leaves bit 27 at 0, so the
same firmware runs on both. The interface document gives the exact rules.

What is open
------------

Both levels are signed off in both revisions; no sign-off check is open.

* ``bfd_engine``, revision A: SIGNOFF PASS in its eleventh whole sign-off
  run (setup +50.4 ps at SS, hold +5.2 ps at FF, extracted). The views
  named above (power, latencies) are of the seventh run's layout; the
  signed-off layout differs by the slew ECO's 25 buffers and one moved
  register in the channel between the channel buffers, and by the wires
  that its clean-up route took up again. ``make handoff-engine-a`` writes
  the views of the signed-off layout.
* ``bfd_cluster``, revision A: SIGNOFF PASS in its sixth whole sign-off
  run (setup +5.0 ps at SS, hold +4.9 ps at FF, extracted; IR drop 1.29%
  on VDD). Flat timing with the engines passes in both modes at both
  corners (hold +4.1 ps at FF). Its timing views are written without a
  driver on the clock pins, as the engine's are.
* Revision B: the ECOs edit, place and route both levels within 0.1% of
  their cells, with every untouched net's wiring kept. On the signed-off
  engine, revision B is signed off (setup +11.8 ps at SS, hold +5.1 ps at
  FF). The cluster's revision B, built on revision A's signed-off layout,
  is signed off in its second whole sign-off run on that layout (setup
  +4.7 ps at SS, hold +4.9 ps at FF, extracted; IR drop 1.28% on VDD), and
  flat timing with revision B's engines passes in both modes at both
  corners (hold +4.1 ps at FF).
* Every power, IR and timing figure that involves the SRAMs rests on their
  typical-only views, with a 10% derate in place of slow and fast views.
