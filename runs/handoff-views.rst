Hand-off views
==============

The hand-off targets (``flow/handoff.mk``) were run in a build folder of
their own on copies of two final layouts:

* the engine's revision A from the engine closure build (``6_final`` files,
  parasitics and the three views of that build's ``6_views_*`` stages),
  which is the layout of the engine's seventh whole sign-off run;
* the cluster's revision A of its first whole sign-off run, read with the
  engine views above. That layout has since been rebuilt, so this run tests
  the cluster's scripts and gives no figure of the current cluster.

Neither level has a final revision B layout, and the current cluster build
has no final layout. Their targets were run on the empty folders and stopped
at once, naming the file and the target that builds it:

.. code-block:: text

   == bfd_engine_eco 6_sdc_func: build/bfd_engine_eco/6_final.odb is missing; run make engine-eco-revb engine-eco-views
   == bfd_cluster 6_sdc_func: build/bfd_cluster/6_final.odb is missing; run make cluster-backend
   FAIL handoff bfd_cluster revision A: 9 of 9 views missing; build them with make cluster-backend

Clock driver
------------

The engine's constraints leave out the clock pin's driving cell when a view
is written, but the cluster's set one on both clock pins in every session,
so its own view stages write models with it. The new stage takes it off
before it writes. On the cluster's first layout:

.. code-block:: text

   HANDOFF core_clk: first clock load at 9.9 ps before the driving cell is taken off, 0.2 ps after
   HANDOFF fabric_clk: first clock load at 33.3 ps before the driving cell is taken off, 1.6 ps after

The same script on the engine, with the driving cell set and then taken off,
wrote a model byte for byte equal to that of the engine's own ``6_views_ss``
stage, which never sets it. Models written with the driving cell left in
differ from those without it by:

============================ ======================= ==========================
arcs at SS                   engine                  cluster
============================ ======================= ==========================
clock to output              up to +15.9 ps          up to +44.5 ps
hold requirement             +15.9 ps                +16.2 to +44.5 ps
setup requirement            -12.6 ps                -12.9 to -38.9 ps
clock tree paths             +11.0 to +15.9 ps       +11.3 to +42.9 ps
============================ ======================= ==========================

The larger figures of the cluster belong to ``fabric_clk``, where the driving
cell added 31.7 ps up to the first load, against 9.7 ps on ``core_clk``.

Constraints and parasitics
--------------------------

``write_sdc`` on the final layout, with SS, TT and FF loaded and the
parasitics read for each, turns every port budget into a delay from a named
register's clock pin: 668 such lines in the engine's functional file and
1,210 in the cluster's shift file, and none that calls the sign-off
command's SDC procedures.
Written again after a change to the script's messages, both engine files
came out byte for byte the same.

The engine's written files were read back in sessions of one corner each,
in place of the committed constraints, on the same layout and parasitics:

=============================== ============================ ==========================
engine, extracted               committed SDC (``6_timing``) written SDC
=============================== ============================ ==========================
func, SS: setup, hold           +47.1 ps, +19.8 ps           +46.9 ps, +19.8 ps
func, FF: setup, hold           +208.0 ps, +5.3 ps           +208.0 ps, +5.3 ps
shift, FF: setup, hold          +3,801.0 ps, +7.7 ps         +3,801.1 ps, +7.7 ps
=============================== ============================ ==========================

The 0.2 ps at SS come from the reference register, which the written file
takes nearest the mean at all three corners, where a session of one corner
takes it nearest at that corner.

The flow's extraction writes one SPEF, since the kit's rules hold one set of
resistance and capacitance. Sign-off's own extraction gave the same at every
corner: its ``SS.spef`` and ``FF.spef`` of the cluster's first run are equal
byte for byte. The hand-off therefore carries one SPEF a level, for all three
corners.

Checks on damaged views
-----------------------

``scripts/handoff.py`` checks every view before it copies any. Each check
was seen to fail on a damaged copy of the engine's views:

======================================== ==================================================================
damage                                   failure
======================================== ==================================================================
GDS without its first four bytes         ``no GDSII header record``
GDS with the top cell renamed            ``no structure named bfd_engine``
LEF with another macro name              ``no MACRO bfd_engine``
LEF without its SIZE                     ``no SIZE``
the FF model in place of the SS model    ``library is not bfd_engine_ss``,
                                         ``nominal voltage 0.77, expected 0.63 V at SS``
netlist with another module name         ``no module bfd_engine``
SPEF of another design                   ``*DESIGN is not bfd_engine``
the committed SDC in place of the        ``current_design is not bfd_engine``,
written one                              ``no port budget counts from a register's clock pin``,
                                         ``2 lines call the sign-off command's SDC procedures``
written SDC without its reference pins   ``no port budget counts from a register's clock pin``
written SDC without its clock            ``no clock``
one view deleted                         ``1 of 9 views missing; build them with make engine-backend``
======================================== ==================================================================

The first run of the collection also failed on all three engine models
(``no cell bfd_engine``), because the model writer quotes the cell's name.
The check now accepts the quotes.

Times
-----

Two cores for the whole run, two sessions side by side:

==================================== ========= =========
stage                                engine    cluster
==================================== ========= =========
``6_sdc_func``, three corners        170 s     146 s
``6_sdc_shift``, three corners       167 s     123 s
``6_handoff_ss``, ``_tt``, ``_ff``   n/a       64, 71, 66 s
collection (hash, check, copy)       6 s       13 s
==================================== ========= =========

A second ``make handoff-cluster-a`` ran no session and took 13 s.

Not run
-------

The views were not read by a chip-level flow, and the cluster's written SDC
files were not timed again. Revision B and the current cluster have no
views yet. The cluster's own ``6_views_*`` stages still write models with
the clock driver; only the hand-off models are without it. Giving the
cluster's constraints the engine's guard would mend the source, but it
would change an input of the cluster's long stages, so it was left for the
next rebuild of the cluster.
