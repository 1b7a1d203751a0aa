DOGWOOD-BFD specification
=========================

DOGWOOD-BFD is the hard-decision LDPC decoder cluster of the Gen5 SSD
controller. It takes 20,480-bit codewords from the NAND channel sequencers on a
256-bit stream, corrects them by probabilistic bit flipping in one of eight
identical engines, and returns the whole corrected codeword and a status word
to the buffer manager on the buffer-fabric clock. A codeword that does not
converge is returned as its decisions stand and marked for the soft decoder.

The behaviour at the ports, the formats and the decoding rule are given in the
interface document. This document gives the design: code, pipeline, memories,
throughput, floorplan and clocking.

Levels
------

========== =============== ====================== ============== ===================
level      module          instances              clocks         planned cells
========== =============== ====================== ============== ===================
engine     ``bfd_engine``  ``u_engine0`` to ``7`` ``core_clk``   40,000 each
cluster    ``bfd_cluster`` one                    ``core_clk``,  23,000 own
                                                  ``fabric_clk``
========== =============== ====================== ============== ===================

The engine is hardened once and placed eight times. The sign-off modes are
``func`` and ``shift`` at both levels.

The cluster's own logic synthesizes to about 23,400 cells, of which the
channel stages take 10,700 and the FIFOs 9,700, against the 15,000 planned;
the locked ceiling is 22,000 cells and the synthesized netlist may hold 1.5
times that.

The engine was planned at 26,000 cells and maps to about 40,000 at its first
synthesis with scan-ready flip-flops (flow synthesis, mapped for delay at the
slow corner). The locked ceiling is 52,000. Most of the difference lies in
the syndrome file, where every one of the 2,560 row bits needs an XOR for the
write and a clear for the syndrome pass, and where twelve 64-bit rotators sit
beside the rows.

=================== ============ ===================================================
unit                cells        note
=================== ============ ===================================================
syndrome file       24,700       four banks: rows, row select, three rotators each
lanes               9,800        64 lanes of about 150 cells
sequencer           3,700        table read, issue stages, stop control
channel buffers     2,200        load, copy-out and read-out control
engine top          300          port registers
=================== ============ ===================================================

Only ``LANES`` = 64 is built. At 32 lanes a block column would take two
cycles, and the loop from one column's flips to the next column's counts
would have to span both halves, which the pipeline does not provide. The
throughput at 32 lanes would be about 7.5 GB/s, so the size is set at 64
lanes.

Code
----

The code has 320 block columns and 40 block rows of 64-bit circulants, 2,560
checks and column weight four (rate 7/8). The block rows form four banks of
ten, and every block column has one circulant in each bank, so every bank is
read and written once per column. Block columns ``2p`` and ``2p+1`` form a twin
pair with the same row in every bank and different shifts, so the syndrome
pass can take a pair per cycle through one write port per bank. Each row of a
bank holds 16 pairs.

``model/bfd_code.py`` builds the code from a fixed seed. In bank 0 the pairs
are laid out in order, 16 to a row, so adjacent pairs share a row most of the
time. Banks 1 to 3 take fixed permutations with 16 pairs on every row, and at
each boundary between rows of bank 0 exactly one of them links the two
adjacent pairs, so that every step from pair to pair shares at least one bank.
Shifts are drawn pair by pair and redrawn until the twins' shifts differ in
every bank and no two pairs that share two rows close a cycle of length four.
The girth is checked twice, from the shifts and on the expanded matrix.

The sum of the checks of one bank is the all-ones vector, so H has rank
2,557 and the code carries 17,923 information bits (rate 0.875). Across the
160 steps between pairs, 118 share one bank, 37 two, 4 three and 1 all four.
The generated table is ``tests/cases/code_table.hex``.

Note that with twin pairs a column always shares all its rows with one of
its neighbours. Whenever columns ``c-2`` and ``c`` share a row, ``c-1`` shares
it too, so the write-through bypass is never exercised without the
forwarding path in the same bank.

Engine
------

Units
~~~~~

================= ========================== ====================================================
unit              module                     role
================= ========================== ====================================================
sequencer         ``bfd_sequencer``          reads the code table, issues rows and shifts, counts
                                             columns and iterations, decides the stop
syndrome file     ``bfd_syndrome_file``      four banks of 10 x 64 flip-flops, read register,
                                             read, forwarding and write rotators, row zero flags
lanes             ``bfd_lane`` (x 64)        count, threshold, random generator, flip
channel buffers   ``bfd_channel_buffer``     load, syndrome-pass reads, copy-out, result reads
memory wrappers   ``bfd_sram_256x128``,      one per macro type
                  ``bfd_sram_128x64_2p``,
                  ``bfd_sram_64x256``
cell wrappers     ``bfd_clock_gate``,        ICG, two-flop synchronizer, reset synchronizer
                  ``bfd_sync``,
                  ``bfd_reset_sync``
================= ========================== ====================================================

Pipeline
~~~~~~~~

An iteration visits one block column a cycle with no bubble, across iteration
boundaries too. Column ``c`` passes three issue stages (I0 to I2) and then
three stages of work. I0 reads the code-table word, and I1 and I2 hold the
pair's rows and shifts in registers, so no heavy logic follows a macro
output.

======= ===================================================================================
stage   work
======= ===================================================================================
R       Each bank selects row ``R[k][c]`` (ten to one) and registers it, in row order,
        in the read register. The flips of column ``c-2``, which are in the flip
        register now, leave through the write rotator; where ``R[k][c-2] = R[k][c]``
        they are XORed into the selected row ahead of the register (write-through
        bypass). The decision macro ``c mod 3`` and the channel buffer are read.
        The lane's random decision for column ``c`` is registered.
E       The read rotator turns the read register by ``s[k][c]`` into lane order. Beside
        it, the forwarding rotator turns the flip register (column ``c-1``) by
        ``s[k][c] - s[k][c-1]`` and XORs it in where ``R[k][c-1] = R[k][c]``. Each lane
        counts its four checks and its mismatch, compares with the threshold, ANDs
        the random decision and loads the flip register.
W       The write rotator turns the flips by ``s[k][c]`` and XORs them into row
        ``R[k][c]`` of each bank. The new decisions (old decision XOR flip) are written
        to decision macro ``c mod 3``. The old decision is carried through
        stages E and W in registers, because at the iteration wrap columns 318
        and 0 read macro 0 two cycles apart.
======= ===================================================================================

The single-cycle loop is therefore the flip register, the forwarding rotator
(six mux levels), an XOR, the count and threshold compare, the AND with the
registered random decision, and the flip register again: about twelve levels.
The bypass path (flip register, write rotator, row compare, XOR into the
selected row, read register) is about eight levels and runs beside it. Column
``c+3`` and later read the bank after the write, so every column sees every
earlier flip, as the decoding rule requires.

The write rotator's source (the flips, or the syndrome pass's register) is
selected by a register in each bank, loaded from the sequencer one cycle
ahead. One register for all four banks drove 256 multiplexer inputs across
the engine and set its worst path.

Syndrome pass
~~~~~~~~~~~~~

The syndrome pass reads one channel-buffer word (a twin pair) a cycle and
takes 160 cycles. The banks are cleared first. For pair ``p`` the read
register of bank ``k`` is loaded with column ``2p+1`` instead of a row, and the
read rotator turns it by ``s[k][2p] - s[k][2p+1]``. Its output XOR column
``2p`` is registered per bank (256 flip-flops) and passes the write rotator
with ``s[k][2p]`` in stage W, which gives ``rotl(x_2p, s0) xor rotl(x_2p+1, s1)``
with one write per bank and cycle. The same words are written to the decision
macros as the first decisions.

Stop
~~~~

Every row has a registered nonzero flag, and the all-zero flag is their NOR,
registered again, so it is computed every cycle. The sequencer samples it
three cycles after the last column of an iteration (or the last pair of the
syndrome pass) has left stage W. Columns of the next iteration enter the
pipeline meanwhile. When the syndrome is zero they flip nothing, because a
zero syndrome gives a count of at most one. The decode then ends, the columns
still in flight are cancelled with their writes, and the copy-out starts in
the next cycle. The sequencer issues no column past the last permitted
iteration.

Register loads
~~~~~~~~~~~~~~

Most wide registers of the engine sit behind clock gates that open only when
the register loads, or while ``scan_en`` is high. Two of them follow load
rules that no port shows, because only the stage after the load uses what
they hold:

================ ====================================== ===========================================
register         holds                                  loads
================ ====================================== ===========================================
channel register the received pair, read in stage R     at the end of the second issue stage of
                                                        every column or pair that a stop has not
                                                        cancelled, and at no other time
pass register    the twin pair's sum, one per bank,     at the end of stage E of every
                 written in stage W                     syndrome-pass pair that a stop has not
                                                        cancelled, and at no other time
================ ====================================== ===========================================

Memories
~~~~~~~~

The Liberty views of the macros are typical-only, so every figure that rests
on them is an estimate, and they carry a 10% derate.

================ ======================= ==== ============================================================
memory           macro                   each use
================ ======================= ==== ============================================================
channel buffer   ``fakeram_256x128``     2    ping-pong; word ``p`` holds pair ``p`` (160 words a codeword);
                                              after the decode the corrected codeword is copied over the
                                              received bits and read out from there
decisions        ``fakeregfile_128x64``  3    block column ``c`` in macro ``c mod 3`` at word ``c div 3``;
                                              one read and one write port
code table       ``fakeram7_64x256``     1    four pairs a word, 40 words; written by configuration
================ ======================= ==== ============================================================

A buffer goes from free to loading, loaded, decoding, result and back to free.
Decodes run in load order. At the end of a decode the decisions are copied
into the decoded buffer, two columns a cycle, for 160 cycles. If the other
buffer is loaded by then, its syndrome pass runs in the same cycles: the copy
reads pair ``p`` from the decision macros four cycles before the syndrome pass
writes pair ``p``, on the other port.

Throughput
----------

============================ ================= =============================
step                         cycles a codeword overlapped with
============================ ================= =============================
load (160 words)             160               previous decode
syndrome pass                160               copy-out of the previous codeword
four iterations              1,280             result read-out and the next load
pipeline, stop and drain     about 10
============================ ================= =============================

At a mean of four iterations an engine finishes a codeword every 1,450
cycles, and eight engines return 8 x 2,560 B / 1.45 us = 14.1 GB/s at 1 GHz.
The load bus and the collection chain are then each busy 88% of the time.

Cluster
-------

The dispatch at the west end splits each beat into two load words, so it takes
at most one beat every other cycle. It keeps a free-buffer count for every
engine, starting at two, and hands codewords to engines in turn. It pads a
short packet and drops the excess of a long one, so that every codeword is
exactly 160 load words. A configuration packet waits until every count is two
and every engine reports ``ld_idle``, and is then broadcast.

The load bus is a pipelined broadcast with one register stage per engine, in
the channel west of that engine, and a one-hot destination mask. Every signal
that runs between channels is registered once per channel, in both
directions: ``ld_free``, ``ld_idle``, ``rs_ready``, ``rs_grant`` and the reset.

The collection chain runs east in the same channels, one stage per engine. The
collector at the east end decides each arrival slot ``L_max`` cycles ahead, in
slot order: it takes a credit (one of the 32 words of the output FIFO) and
hands the slot to the current codeword's next word, or leaves it empty when no
credit is left. The grant for that slot leaves ``L_max - L_e`` cycles later for
engine ``e``, whose grant-to-arrival latency ``L_e`` is fixed by its position.
A grant is never withheld once its slot is assigned, so words of two
codewords can never meet or pass each other in the chain, whatever the output
does. A new codeword is started only when a status FIFO entry is free, and
its first slot follows the previous codeword's last.

The collector packs pairs of words into 256-bit beats and writes them, with
the tag and ``out_tlast``, into a 16-entry asynchronous FIFO to
``fabric_clk``. The status word is written into a four-entry asynchronous
FIFO when the codeword's first word arrives, before its first beat is
written. Both FIFOs use Gray pointers through ``bfd_sync``.

Floorplan
---------

The cluster is a strip of eight engines in one row between the dispatch at
the west end and the collector at the east end. The input stream's pins are
on the west edge, the output and status pins on the east edge, and neither
long edge has pins. Every engine is placed R0, so its pins face the channel
to its west, where its load-bus and collection-chain stages stand. The
engines route on M1 to M5 and keep their supply straps on M5. The cluster
routes the load bus, the collection chain and the clock spine over the
engines on M6 and M7.

The sizes below are those that the floorplan stages print, from the build of
the engine and cluster closure runs.

Engine outline
~~~~~~~~~~~~~~

The engine's outline follows from its area at the planned utilization of
46%. The floorplan stage adds the synthesized cells (5,437 um2), the area
that scan adds when every flip-flop becomes a scan flip-flop (446 um2), the
six macros (5,208 um2) and the taps that the rows will need (about
139 um2). These 11,230 um2 at 46% need 24,413 um2, a square of 156.2 um. The
side is rounded to a multiple of 2.16 um, the step at which the rows and the
macros' M4 pins share a grid, which gives a core of 155.52 um square at
46.4%. A margin of 2.16 um on every side makes the die 159.84 um square. The
plan's 147 um assumed 4,700 um2 of cells.

Engine macros
~~~~~~~~~~~~~

============================ ================= =============== ================== ===========
macro                        instances         size (um)       lower left (um)    orientation
============================ ================= =============== ================== ===========
``fakeram_256x128``          channel buffers   16.72 x 84.00   (2.160, 2.160),    MY, R0
                             0 and 1                           (34.884, 2.160)
``fakeregfile_128x64``       decisions 0 to 2  8.36 x 33.60    (149.320, 10.800), R0
                                                               (149.320, 62.640),
                                                               (149.320, 114.480)
``fakeram7_64x256``          code table        33.25 x 46.80   (53.784, 110.880)  R0
============================ ================= =============== ================== ===========

The channel buffers stand in the south-west corner with their pin edges
facing each other across a 16 um channel, so the western one is mirrored.
That channel holds the channel register, where the read data of both macros
(2 x 128 bits) meet. Placement left a few of the register's flip-flops north
of the channel, up to 49 um from their data drivers, and one east of the
east buffer, away from its clock leaf. A slew ECO after routing moves such a
flip-flop back between its leaf and driver, or buffers its wire, since the
channel has no room to spare. The decision macros stand
on the east edge, pins facing the lanes. The height left by three macros,
155.52 - 3 x 33.60 = 54.72 um, is spread evenly: 18.24 um between
neighbours and half of that at the ends, each place rounded to 2.16 um. The
code table stands on the north edge, 2.16 um east of the channel buffers,
facing the sequencer. The lanes and the syndrome banks fill the core between
them as 64 bit slices, with the rotators as the network across the slices.

Rows are cut 1.08 um round every macro. The floorplan also keeps M2 to M4
clear in a 0.27 um strip along each macro edge that carries no pins, where
the router had left markers. Those strips guide the router only and are
taken out of the final layout.

Every engine pin is on M4 on the west edge, between the top of the channel
buffers and the top of the die (87.24 to 159.84 um), at least two tracks
apart. The clock pin stands within 1 um of the middle of that span
(123.54 um), so that the cluster's spine can run past every engine at one
height.

Cluster outline
~~~~~~~~~~~~~~~

Each span is rounded to the 0.054 um site. The channels are rounded down, so
that they stay under the specification's 12 um.

=========================== ============ ===================================================
span                        width (um)   holds
=========================== ============ ===================================================
dispatch and channel 0      15.012       dispatch, engine 0's stages, core reset synchronizer
engine (x 8)                159.84       one engine
channel 1 to 7 (x 7)        11.988       the stages of the engine east of it
collector                   45.036       collector, both FIFOs, fabric reset synchronizer
=========================== ============ ===================================================

The core is 15.012 + 8 x 159.84 + 7 x 11.988 + 45.036 = 1,422.684 um wide
and 159.84 um high, the engine's height. With the 2.16 um margin the die is
1,427.004 um by 164.16 um (8.7 to 1). The plan's 1,310 um by 150 um assumed
147 um engines.

The end spans are sized by their logic. The collector and its FIFOs place
2,604 um2, which filled 46% of the plan's 35 um span and left the detailed
router over 4,500 markers there, most in the data FIFO's read multiplexers.
At 45 um they fill 36%. The dispatch places 1,003 um2 in its 15 um. A
channel's stages synthesize to about 170 um2 (1,340 cells), so its width
serves the wiring: the 335 signal pins of each engine leave its west edge on
M4 and climb to M6 inside the channel. No cell stands within 6.048 um of an
engine's pin edge (6 um rounded up to the site), and no supply strap within
4 um. At global route of the fourth cluster layout (cluster closure run record)
the channels' cells fill 38 to 42% of the 5.94 um left to them.

Over an engine M6 is the only horizontal layer. The nets that cross an
engine are driven and received by repeaters in the channels, placed in
chains, one chain for each net that crosses more than one engine. Each
chain has a lane of its own: the chains keep their order from south to
north and are spaced evenly from 6 um to 158 um, so that the crossings do
not crowd the 60 um band of the engines' pins, where the global router
has about four M6 tracks in each routing cell (``flow/crossing_lanes.tcl``).

Power grid
~~~~~~~~~~

============ ================== ================================================================
level        layer              straps
============ ================== ================================================================
engine       M1, M2             rails on every row
engine       M5                 0.12 um, VDD and VSS 2.7 um apart, pitch 5.4 um; the engine's
                                supply pins
cluster      M1, M2             rails on every row
cluster      M5                 0.12 um pairs: at a 5.4 um pitch, VDD first, 2 in the dispatch
                                span and 8 in the collector's span; 2 in each channel, VSS and
                                VDD 1.35 um apart and the pairs 4.05 um apart, VDD nearest the
                                pins; kept 4 um from each pin edge and 1 um from the other edge
cluster      M6                 0.288 um at a 5.4 um pitch along the whole strip, joined to the
                                engines' M5 straps
cluster      M7                 0.544 um at a 10.8 um pitch; the cluster's supply pins
============ ================== ================================================================

The M6 to M7 vias use a cut pitch of 0.078 um, because the grid generator's
default breaks the kit's via spacing. The grid stage fails when a strap via
on M3 to M5 lies nearer an engine's pin edge than 4 um, since its landing
pads would stand among the engine's port wires.

Clocking
--------

``core_clk`` runs at 1.0 GHz, and both levels are timed with ``fabric_clk``
at 800 MHz. ``fabric_clk`` may run at any frequency up to 800 MHz,
asynchronous to ``core_clk``. In the ``shift`` mode both carry the 100 MHz scan clock, and
``scan_en`` and ``test_mode`` are held at 1. Clock gates are
``bfd_clock_gate`` instances (the kit's ICG) with their test enable on
``scan_en``.

Margins
~~~~~~~

=================================== ======================= =================================
margin                              value                   where
=================================== ======================= =================================
setup uncertainty                   30 ps (``fabric_clk``   every mode and corner
                                    25 ps)
hold uncertainty                    8 ps                    every mode and corner
on-chip variation                   5% early and late, on   every corner
                                    cells and wires
macro derate                        10% early and late      the typical-only SRAM views
flow's setup margin                 none                    repair at placement
                                    20 ps                   repair at the clock tree
                                    10 ps                   repair at global route
                                    5 ps                    ECO after routing, extracted
flow's hold margin                  none                    placement (not repaired)
                                    10 ps                   repair at the clock tree and
                                                            global route
                                    5 ps                    the cluster's hold ECO, extracted
=================================== ======================= =================================

At 1.0 ns the setup uncertainty leaves 970 ps. The late derate lengthens a
path of 900 ps at SS by 45 ps, and where the launch and capture clocks part
at the root, it also takes 10% of the clock latency from the check: about
36 ps in the engine, whose registers are clocked about 363 ps after its pin
at SS. Placement repairs setup to the constraints alone. The clock tree and
global route stages repair setup 20 ps and 10 ps beyond them, as a reserve
for the step from estimated to extracted parasitics, and the ECO after
routing works on extracted parasitics to 5 ps. Hold is first repaired at the
clock tree, to 10 ps, because the cluster's flat timing reads hold inside an
engine 4 to 6 ps worse than the engine does alone. Sign-off times the
extracted layout against the constraints without these margins.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the level's registers.
The table gives the part that the constraints leave outside the block and
the part left inside it after the setup uncertainty.

======================================= ========== ========= ============ ===========
ports                                   clock      period    outside      inside
======================================= ========== ========= ============ ===========
``in_*`` inputs, ``scan_in[0:7]``,      core       1,000 ps  400 ps       570 ps
``scan_en``, ``test_mode``
``in_tready``, ``scan_out[0:7]``        core       1,000 ps  400 ps       570 ps
``out_*``, ``scan_out[8]``              fabric     1,250 ps  550 ps       675 ps
``out_tready``, ``scan_in[8]``          fabric     1,250 ps  550 ps       675 ps
``status_data``, ``status_valid``       fabric     1,250 ps  500 ps       725 ps
``status_ready``                        fabric     1,250 ps  500 ps       725 ps
engine ports                            core       1,000 ps  600 ps       370 ps
every port in the ``shift`` mode        scan       10 ns     4 ns (6 ns   5,970 ps
                                                             engine)      (3,970 ps)
======================================= ========== ========= ============ ===========

Every engine port is registered inside the engine, and its partner register
stands in the channel to the west, less than 12 um from the pin edge. The
engine's 370 ps cover its port buffer and the wire to its register. The
600 ps outside cover the channel register's clock-to-output, its short wire
and the skew between the channel's clock and the engine's. A register whose
clock arrives earlier than the mean has that much less of its budget, so the
port registers of each level are kept within 50 ps of the mean.

The reset pins carry no budget. They are asserted asynchronously and are
bounded at 2 ns to their own domain's registers and handshake ports and to
the other domain's synchronizer, well inside the 10 ns minimum reset length,
with no hold check. The FIFO pointers are bounded at one core period
to their synchronizers, and the FIFO words at one fabric period to the read
registers.

Engine clock tree
~~~~~~~~~~~~~~~~~

A BUFx16f beside the pin drives the tree, because the pin's own driver could
not drive the wire to the core's middle within the clock slew limit. Below
it the tree builder uses BUFx12f at a slew target of 50 ps, estimated on M5.
The macros' clock pins are taken off the clock while the tree is built, and
each macro then gets a BUFx16f of its own, fed from a few levels above the
nearest register leaf, because a macro clock pin loads its buffer like some
forty registers. Each clock-gate group, each macro and the ungated registers
are then delayed with BUFx4f cells (about 17 ps each) until they meet.

================================ ================ ================ ================
engine clock, final layout       SS               TT               FF
================================ ================ ================ ================
mean register arrival            363.3 ps         270.7 ps         219.4 ps
clock tree paths (timing model)  309.9 to 441.1   230.7 to 332.2   186.5 to 271.6
                                 ps               ps               ps
================================ ================ ================ ================

Figures are from the engine's seventh whole sign-off run and its views. Its
port registers lie within 43.2 ps of the mean.

Cluster clock spine
~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the middle of the west edge. A BUFx16f at the pin
feeds a spine of BUFx16f buffers, one in the middle of each of the nine
spans, each driving the next across one engine (171.8 um) on M6 at the
height of the engines' clock pins. The spine is estimated with M7's
resistance and capacitance, which gives about 67 ps a hop, as routed hops
took 66 to 70 ps once no M6 was held back.

The spine is folded. The spans east of the middle take their taps from the
spine itself, and the four western spans from a return spine that leaves it
at span 4 and runs back west 26 um higher, above the engines' pins. Every
span then passes between four and eight hops, and the dispatch's port
registers at the west end pass as many as the collector's at the east end.
With the taps straight on a spine from the west, the west end met the mean
arrival at SS alone, since wire delay does not scale with the corner, and at
FF it came about 120 ps early.

Each span's tap (BUFx16f) drives its engine's clock pin and the root of the
channel's branch. The taps are delayed to the latest of them, and then each
branch and each clock-gate group of the cluster's own registers to that
arrival plus the engine's own clock latency, so that the cluster's registers
are clocked with the engines' registers. Eight hops of about 67 ps, the pin
buffer, the tap and the balancing buffers bring the engines' pins to about
690 ps at SS, and the engine's 398.5 ps (read from its early view at the
clock tree stage) put the register target at 1,087.8 ps:

================================================= ==================
cluster clock at SS, closure build                value
================================================= ==================
engine clock pins, clock tree stage               689.3 ps (latest)
register target, clock tree stage                 1,087.8 ps
engine clock pins, global route                   734 to 756 ps
mean register arrival, global route               1,090.2 ps
worst slew on the spine, global route             162.2 ps
================================================= ==================

``fabric_clk`` enters at the middle of the east edge and clocks only the
collector's span, through a tree that the tree builder makes whole. Its mean
register arrival was 205.7 ps at SS in the cluster's first whole sign-off
run.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

Each domain has one ``bfd_reset_sync`` of four stages. Its own pin clears
every stage asynchronously, and the other domain's pin clears the first two,
whose state the last two take on the domain's clock. Every other
flip-flop takes the synchronized reset as a synchronous input, because no
scan flip-flop of the kit has a reset pin. The port handshakes
``in_tready``, ``out_tvalid`` and ``status_valid`` are ANDed with their own
domain's synchronized reset, so a pin reaches the other domain's ports only
through that domain's registers. The placement checks fail where a reset pin
reaches a port of the other clock. The only crossings are the two FIFOs and
the resets.

Revision B
----------

Revision B is revision A with two changes. Each engine ends a decode after
the first column that leaves the syndrome zero, instead of at the end of the
iteration, and the cluster marks a codeword that converged in its last
permitted iteration, so that the buffer manager can refresh its page. Both
changes are made as ECOs on the routed layouts of revision A. The RTL of
revision A stays in ``rtl/``, so ``make`` still builds revision A, and each
change is a patch against it:

================================== ================== ===========================================
patch                              module             change
================================== ================== ===========================================
``eco/engine_early_stop.patch``    ``bfd_sequencer``  early stop and the bit that turns it off
``eco/cluster_refresh_bit.patch``  ``bfd_cluster``    read-refresh status bit
================================== ================== ===========================================

``make revb-rtl`` copies ``rtl/`` to ``build/revb/rtl/`` and applies the two
patches in this order. It fails when a hunk is rejected or needs fuzz or an
offset. The design descriptions ``designs/bfd_engine_eco.json`` and
``designs/bfd_cluster_eco.json`` list the patched copy. The reference model
takes ``revision="B"`` for the rules below.

The table gives what differs between the revisions. Everything else,
including the engine's ``rs_status``, whose bit 27 stays 0, is the same.

======================================= ============================= ===========================================
item                                    revision A                    revision B
======================================= ============================= ===========================================
end of a decode that converges          three cycles after the        three cycles after stage W of the first
                                        iteration's last column       column that leaves the syndrome zero
                                        leaves stage W
register beat bit 8                     ignored                       1 turns the early stop off, reset 0
decisions, iterations, converged,       as the decoding rule gives    the same
limit and malformed bits
cluster status bit 27                   0                             read refresh
new flip-flops                                                        one in each engine, five in the cluster
======================================= ============================= ===========================================

Early stop
~~~~~~~~~~

The all-zero flag reads the rows of the banks, not the paths into the lanes.
Each row's nonzero flag is registered, and the all-zero flag is their NOR,
registered again. A column's flips enter the rows at the end of its stage W,
so the flag in cycle ``t`` shows the syndrome after every column that was in
stage W in cycle ``t - 3`` or earlier. Flips that are still in the flip
register, or on their way through the forwarding rotator or the write-through
bypass, are not yet in the flag.

Revision A samples the flag once an iteration. Revision B tests it in every
cycle after the sample that ends the syndrome pass, until the decode ends,
unless bit 8 of the register beat is set. Let the first cycle with the flag
set be ``s``, and the column that was in stage W in cycle ``s - 3`` be column
``c`` of iteration ``i``. Column ``c`` is the first column after whose flips
the syndrome is zero. The syndrome can only turn zero in a column that flips,
and once it is zero it stays zero, because every later column counts at most
its mismatch, one, against a threshold of at least two.

The columns behind ``c`` see that zero syndrome through the read register,
the bypass and the forwarding rotator, so they flip nothing.

================= ============== =======================================================================
column            stage in s     what happens
================= ============== =======================================================================
``c``             written        its rows and decisions were written at the end of cycle ``s - 3``
``c+1``, ``c+2``  written        no flips; their decisions are written back unchanged
``c+3``           W              no flips; its decision write completes at the end of cycle ``s``
``c+4`` to        E, R, I2,      cancelled: none of them writes a row, a decision or the channel
``c+8``           I1, I0         buffer
================= ============== =======================================================================

Column numbers run on across the iteration boundary (for ``c`` = 318, column
``c + 3`` is column 1 of the next iteration). No column is issued past the
last permitted iteration. The last decision write happens at the end of cycle
``s``, and the copy-out reads pair 0 from the decision macros at the end of
cycle ``s + 2``, so the decision macros hold every flip up to column ``c``
before the copy-out reads them. The copy-out then writes the channel buffer
one pair a cycle, pair 0 at the end of cycle ``s + 4`` and pair 159 at the end
of cycle ``s + 163``, and the result is offered in cycle ``s + 165``. The
next decode may start in cycle ``s + 2``, as in revision A.

A stop inside iteration ``i`` reports ``i + 1`` iterations, converged, with
the limit bit clear, even in the last permitted iteration. These are the
values that revision A reports for the same codeword at the end of that
iteration, and the decisions are the same too, since the columns that
revision A runs after column ``c`` flip nothing. The early stop therefore
changes only the time at which a result is ready. A stop after column 319
falls in the same cycle as revision A's sample.

A codeword whose syndrome is zero after the syndrome pass ends at the pass's
sample, as in revision A, with zero iterations. The test in every cycle
starts only after that sample, so bit 8 makes no difference to it.

Counting cycles from the one in which the sequencer starts a decode (two
cycles after ``ld_last`` is at the engine's pins when the engine is idle):

=========================================== =============================
event                                       cycle
=========================================== =============================
pair ``p`` of the syndrome pass in W        ``6 + p``
sample of the syndrome pass                 168
column ``c`` of iteration ``i`` in I0       ``162 + 320i + c``
column ``c`` of iteration ``i`` in W        ``167 + 320i + c``
stop after column ``c`` of iteration ``i``  ``s = 170 + 320i + c``
stop at the end of iteration ``i``          ``489 + 320i`` (``c`` = 319)
result offered                              ``s + 165``
=========================================== =============================

The resulting times at the engine's ports are given in the interface
document. An engine that always has its next codeword loaded starts it two
cycles after the stop, so a codeword of ``n`` iterations that stops after
column ``c`` takes ``172 + 320(n - 1) + c`` cycles, and a converged codeword
gains ``319 - c`` cycles over revision A. Over the workload set, the model's
stop columns give a mean gain of 145 cycles at a mean of 4.17 iterations, so
an engine's period falls from about 1,503 to 1,358 cycles, and eight engines
could return about 15.1 GB/s instead of 13.6 GB/s, with the load bus and the
collection chain 94% busy. These figures are derived from the model's mean
decode time, not measured, and they are optimistic: a short decode can wait
for the engine's other buffer, which the mean does not count.

Bit 8 of the register beat (bit 8 of the engine's configuration word 0) is
held in ``early_stop_off``, beside the maximum iteration count and behind the
same clock gate. It resets to 0, so the early stop is on after reset and for
every configuration that leaves the bit clear. Revision A ignores the bit and
always stops as revision B does with the bit set.

Read-refresh bit
~~~~~~~~~~~~~~~~

Status bit 27 is set for a codeword that converged, is not malformed, and
ran as many iterations as the maximum iteration count in force for it, when
that count is 1 or more. It is set whether the codeword converged part-way
through its last permitted iteration or after its last column, and it reads
the same with the early stop on or off, because the iteration count does not
change. A codeword that reached the limit, a malformed codeword and one whose
syndrome was zero from the start read 0.

The engines' status words stay as they are. The cluster keeps a copy of the
maximum iteration count in ``refresh_iterations``, loaded from bits 4:0 of the
load word that carries ``ld_first`` and ``ld_kind`` = 1 at engine 7's load
port, and reset to 0 with the collector. Every engine takes the same
configuration, and a configuration packet leaves the dispatch only after
every engine has released its buffers. A status word enters the status FIFO
when its codeword's first word reaches the collector, well before the
release, so each status word is compared with the count its codeword was
decoded under.

The comparison is made as the status word enters the status FIFO. A marked
word enters with both its converged and its limit bit set, a pair that no
engine sends, because a decode ends either converged or at the limit. At the
FIFO's output, bit 27 is converged AND limit and bit 25 is limit AND NOT
converged. The FIFO keeps its 24 bits.

ECO resources
~~~~~~~~~~~~~

Both changes reuse the existing all-zero flag, the decode state (``busy``,
``pass_check``), the iteration counter and the status fields, so the new
logic is small. The new flip-flops are:

==================================== ===== ========================== ===== ========================
register                             bits  clock                      reset loaded from
==================================== ===== ========================== ===== ========================
``u_sequencer.early_stop_off``       1     the register beat's low    0     configuration word 0,
(engine)                                   half (``u_beat_low_gate``)       bit 8
``refresh_iterations`` (cluster)     5     ``core_clk``, beside the   0     engine 7's configuration
                                           status FIFO                      word 0, bits 4:0
==================================== ===== ========================== ===== ========================

In the engine the stop gains one term, ``all_zero`` AND ``busy`` AND NOT
``pass_check`` AND NOT ``early_stop_off``, which also loads the decode state
that revision A loads only at a sample. In the cluster the new logic is the
load enable and hold of ``refresh_iterations``, a five-bit comparator and
the marking OR in front of the status FIFO, and the two gates that split bit
27 from bit 25 behind it. The comparator lies on the path from channel 7's
collection stage, across engine 7, to the FIFO entries.

Revision B keeps revision A's floorplan, pins, macros, power grid and clock
tree. Each level's placement holds 26 spare cells for the change (six
NAND2, six NOR2, six INV, four XOR2 and four AO22, inputs tied low), placed
at the centre of the engine's stop control and of the cluster's status FIFO
entries. The new flip-flops hang on existing leaves of the tree: the
engine's on the register beat's gated leaf, the cluster's on the status
FIFO's write-pointer leaf, which no clock gate lies behind. Each joins the
scan chain of a register on its leaf, just ahead of it. On the earlier
layouts of the ECO runs that was chain 6 of every engine and chain 4 of the
cluster, and the changes used 5 spares in the engine and 15 in the
cluster.
