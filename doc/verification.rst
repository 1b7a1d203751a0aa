Verification
============

The design is verified by two self-checking testbenches, one for each
hardened level, written from the interface document alone. Neither looks
inside the design: each drives and watches the ports of the single instance
``dut`` and compares every result with the reference model's vectors.

===================== ================ ===================================================
bench                 design           plays the part of
===================== ================ ===================================================
``tb/bfd_engine_tb``  ``bfd_engine``   the dispatch (load words, free-buffer count,
                                       configuration) and the collector (grants)
``tb/bfd_cluster_tb`` ``bfd_cluster``  the NAND channel sequencers on the input stream and
                                       the buffer manager on the output and status links
===================== ================ ===================================================

Vectors
-------

Both benches read the sets in ``tests/cases/`` that ``model/gen_cases.py``
writes from the reference model. The model's own self-test (``python3 model/test_model.py``) checks the code's
girth, the encoder, the decoder against a bit-by-bit reading of the decoding
rule and every vector file. A set holds the base configuration, the
input stream (which may contain further configuration packets), the expected
output beats and one status word per codeword. The base configuration is
applied before the stream, so a bench sends it first whenever the first
packet of the set is not a whole configuration packet. A missing or
inconsistent file fails the run: the bench checks the lengths against
``meta.hex``, the tags of ``out.hex`` and ``status.hex`` against ``in.hex``
and the malformed bit against the packet length.

=============== ================================================================================
set             contents
=============== ================================================================================
``smoke``       four codewords of one and two iterations, tags 0x0000, 0xFFFF, 0x8000, 0x7FFF
``dr1``         dense row sharing with flips on neighbouring columns, then error bursts
``edge``        zero syndrome, convergence in the last iteration, limit, thresholds 0 to 7,
                maximum iteration count 0 and 31
``malformed``   short (31 beats), long (90 beats) and one-beat packets, noise on ``in_tuser``
``workload``    48 codewords of 2 to 7 iterations, mean 4.17
``reconfig``    a second code in a long configuration packet, then a short one
``revert``      threshold 2 after the first iteration, with every lane sending a decision back
                to its received bit on one unsatisfied check (engine bench only)
``seeds``       one dense word at a limit of two iterations, under seed 0xA55A and under its
                complement 0x5AA5; inverting any one bit of any lane's start state changes
                either result
=============== ================================================================================

A bench sends a codeword more than once under a fresh tag where a run needs
more traffic. The cluster bench also makes zero-syndrome codewords by sending
a converged result again. Such a codeword must come back unchanged with zero
iterations, so its expected result follows from the decoding rule.

Checks
------

Every run of the engine bench checks the following at the engine's ports:

* every result word against the vectors, ``rs_last`` on word 159 only, and
  ``rs_status`` against the status word in every cycle from the first word to
  the last;
* ``rs_valid`` exactly three cycles after each ``rs_grant``;
* results in load order, with the tag of each codeword;
* ``ld_free`` never above the bench's count of two free buffers, and never
  before the last grant of the result it releases;
* ``rs_ready`` low two cycles after a first grant unless another loaded
  codeword is waiting, and never high with no loaded codeword;
* ``ld_idle`` low while a codeword is held, allowing it to trail a new load
  by four cycles and to lead the release by two;
* no unknown value on ``ld_free``, ``ld_idle``, ``rs_valid`` or ``rs_ready``
  after reset, and no ``rs_valid``, ``rs_ready`` or ``ld_free`` from the third
  cycle of a reset on.

Every run of the cluster bench checks the following:

* every output beat's ``out_tdata``, ``out_tuser`` and ``out_tlast`` against
  the vectors of the codeword whose tag the packet carries, and every status
  word, with no extra, repeated or missing packet or status word;
* no interleaving: ``out_tuser`` stays the same through a packet;
* ``out_tvalid`` and ``status_valid`` held, with their data unchanged, until
  taken;
* the status words in the same order as the packets, and never more than four
  packets started ahead of the status words taken;
* the status word offered no later than its packet's first beat, whenever
  ``status_ready`` has been high since the cluster was last empty;
* at most one input beat every other cycle;
* a domain's handshake outputs low 2 ps after its own reset pin falls;
* after one pin falls alone, the other domain's handshake outputs unchanged
  until that domain's next rising edge;
* a domain's handshake outputs low, so that no transfer is taken, from its
  own pin's fall or from the edge after the other pin's fall that the
  interface document gives, up to the fourth edge after both pins are high;
  ``in_tready`` high in the next core cycle, where the bench offers a beat;
* no unknown handshake after reset.

A reset loses everything inside the cluster. The bench follows each domain
into and out of reset by counting that domain's clock edges. When the core
domain enters reset, the bench starts its input again with a new packet, and
when the fabric domain does, it drops any partial output packet. Until both
domains are in reset, the one still running hands over beats and status
words, which the bench checks as usual. Then the bench counts every codeword
that it had handed over as lost, and it expects results only for codewords
accepted after the reset, so any beat or status word of a lost codeword
fails the run.

Each run has a watchdog: it fails after 40,000 core cycles without progress
(60,000 for the engine) or after 3,000,000 cycles in all. A run passes when
its last line is ``BENCH PASS``. On the first 20 errors it stops with
``BENCH FAIL``.

Runs
----

The design-review findings are named as in the design review document.

Engine bench:

================================ ====================================================== ===================
run                              what it does                                           covers
================================ ====================================================== ===================
``+test=smoke``                  the smoke set, loads and grants back to back           basic decoding
``+test=dr1``                    the dr1 set: forwarding and write-through bypass with  R1, D1
                                 shift changes on neighbouring columns
``+test=edge``                   the edge set, five configurations                      stop rule, D2
``+test=reconfig``               long and short configurations between codewords        S4
``+test=revert``                 the revert set: a word that converges at threshold 2   lane flip rule
                                 and a dense word that reaches the limit
``+test=seeds``                  the seeds set: one word under a seed and under its     lane keys
                                 complement
``+test=malformed``              the malformed set padded to 160 words with kind 2,     R5 at the engine
                                 on the last word and then on every word, with gaps
``+test=grant_gaps +seed=1``     smoke and dr1 with random gaps in load words and       S2, grant protocol
                                 grants, random tags
``+test=reset_mid +seed=2``      reset in mid-decode and mid-read-out with junk load    reset rules
                                 words offered during reset, then a codeword in the
                                 first cycle after reset under the reset registers
                                 (limit bit, data unchanged)
``+test=backtoback``             both buffers full with the copy-out beside the next    D3
                                 syndrome pass; pairs of finished results held back,
                                 with and without the malformed bit, while
                                 ``rs_ready`` must stay high through the first
================================ ====================================================== ===================

The bench also accepts ``+test=grant_gaps`` and ``+test=reset_mid`` with other
seeds.

Cluster bench:

================================ ====================================================== ===================
run                              what it does                                           covers
================================ ====================================================== ===================
``+test=workload``               the workload set three times, input saturated, both    R4, R6, throughput
                                 links always ready; prints the figures
``+test=order``                  engines 0 and 7 finishing -120, -2, -1, 0, 1, 2 and    R2, R3, S1
                                 120 cycles apart, with zero-syndrome fillers on
                                 engines 1 to 6
``+test=backpressure``           ``out_tready`` low for 8,000 cycles with 16 codewords  R4, S1
                                 inside, then random patterns on both links and
                                 input gaps
``+test=status_order``           a receiver that waits for each status word first, one  R8
                                 that takes it after the data, ``status_ready`` held
                                 low (exactly four codewords leave), ``out_tready``
                                 held low until a status word arrives
``+test=malformed``              the malformed set back to back; then every buffer      R5
                                 busy with 10-iteration decodes and short, one-beat
                                 and long packets followed at once by codewords and by
                                 configuration packets of another code
``+test=edge``                   edge, smoke and dr1 with 30% input gaps, noise on      S2, D2
                                 ``in_tuser`` after the first beat, random readies
``+test=reconfig``               the reconfig set, then again with gaps and random      S4, lane keys
                                 readies; then each word of the seeds set eight times
                                 once the engines are idle, so that every engine
                                 decodes it under both seeds
``+test=reset_alone``            ``core_rst_n`` alone: at the minimum length in         S5, reset rules
                                 mid-traffic, during an output packet, during a
                                 configuration packet, at random points; then the
                                 same with ``fabric_rst_n`` alone
``+test=reset_both +seed=1``     random traffic of all sets first, then both resets     R7, reset rules
                                 together at the minimum length, and overlapping
                                 pulses of either order; rounds 4 to 7 under seed 2,
                                 with the fabric clock moved to that seed's phase
                                 during a reset
``+test=reset_sweep``            24 resets at the minimum length whose start steps      reset rules
                                 0.81 core cycles at a time from 12 core cycles before
                                 a codeword's first output beat to 6 fabric cycles
                                 after it, on either pin or both
``+test=reset_phase``            ``core_rst_n`` alone 100 to 225 ps after a falling     S5, reset rules
                                 edge of ``fabric_clk``, with both links ready and a
                                 status word or a beat offered, or both held low with
                                 both offered; then ``fabric_rst_n`` alone 100 to
                                 400 ps after a falling edge of ``core_clk``, with
                                 ``in_tready`` high and no beat offered
``+test=reset_test_mode``        test mode with ``scan_en`` low and both links ready    reset rules
                                 90% of cycles: ``fabric_rst_n`` alone, then
                                 ``core_rst_n`` alone, each for 10 ns with codewords
                                 inside and a packet leaving; no status word or beat
                                 of a codeword taken before a reset may come out
                                 after it
================================ ====================================================== ===================

Engine 0 takes the first codeword after a reset and the engines take them in
turn, so the order run knows where each codeword goes. It sets the finishing
gap ``d`` by delaying engine 7's codeword and computes it from the accept
times of the last beats, the iteration counts, and the seven extra load-bus
stages in front of engine 7. For ``d < 0`` engine 7's codeword must leave
first, otherwise engine 0's. At ``d = 0`` this is the tie rule. For ``|d| <
100`` the two must also leave back to back.

In ``reset_phase``, where the links are held or no beat is offered, the
other domain's outputs must also stay high up to the edge that the interface
gives for the pin and be low 2 ps after it. The links are then ready for the
rest of the reset, so a transfer during it would show. The ``reset_both``
run plays the rounds of two seeds one after the other, because the sign-off
command takes at most twelve runs.

After every reset the bench offers a beat while the reset is still asserted,
so it is taken in the first cycle that ``in_tready`` allows. Where the
engines' code table is known, that beat starts a codeword under the reset
registers, which must come back unchanged with zero iterations and the limit
bit. Otherwise the beat starts a configuration packet.

The bench covers each reset rule of the interface document as follows:

=========================================================== ====================================================
rule                                                        runs
=========================================================== ====================================================
either pin resets the whole cluster, partial packets end     ``reset_alone``; ``reset_test_mode`` in test mode
without ``out_tlast``
own pin closes a domain's ports at once                      every reset run
other pin closes them at the edge that the interface gives   every functional reset of one pin alone; ``reset_phase``
                                                             at set points of the clock cycle
other pin changes nothing before the domain's next edge      every functional reset of one pin alone; ``reset_phase``
ports closed and no transfer taken until release             every run, from the reset at start
minimum length of 10 ns, alone and together                  ``reset_alone``, ``reset_both``,
                                                             ``reset_sweep``, ``reset_phase``
random start state                                           ``reset_both``
reset in each cycle of a transfer between the clocks         ``reset_sweep``
access in the first cycle after reset                        every reset run; ``reset_mid`` at the engine
registers at their reset values, table kept                  ``reset_mid``, ``reset_alone``,
                                                             ``reset_both``
=========================================================== ====================================================

The ``reset_phase`` run was seen to fail on the earlier RTL, in which either
pin cleared both synchronizers at once and each released after two edges,
and on scratch copies of the current RTL with one fault each, built under
Verilator outside the repository:

========================================= ==========================================================
fault                                     first failing check
========================================= ==========================================================
the earlier RTL                           ``in_tready 1 while the core domain is in reset`` at the
                                          first release, then ``out_tvalid went 0, status_valid 0
                                          after core_rst_n fell, before the next fabric_clk edge``
``fabric_rst_n`` clears both domains      ``in_tready went 0 after fabric_rst_n fell, before the
                                          next core_clk edge``
other pin closes the ports an edge late   ``out_tvalid 1 status_valid 0 after fabric_clk edge 2
                                          after core_rst_n fell``, and the same for ``in_tready``
other pin closes the ports an edge early  ``out_tvalid 0 status_valid 0 at fabric_clk edge 2 after
                                          core_rst_n fell, links held``, and the same for
                                          ``in_tready``
``core_rst_n`` clocked into its domain    ``in_tready 1 2 ps after core_rst_n fell``
========================================= ==========================================================

The ``reset_test_mode`` run fails on the RTL whose bypass took only the
domain's own pin, built under Verilator outside the repository: first
``in_tready 1 2 ps after fabric_rst_n fell in test mode``, then status words
and packets whose tags were sent before the reset come out after it. It
passes on the current RTL, in 11.9 us of simulation.

Running
-------

The sign-off command builds and runs both benches with the runs listed in
``designs/``:

.. code-block:: sh

   signoff run signoff/bfd_engine.toml --only design,bench,coverage,mutants
   signoff run signoff/bfd_cluster.toml --only design,bench,coverage,mutants

Run the benches from the project root. Each run takes the core period as
``+period_ns`` (default 1.0). The fabric clock runs at 1.25 times that
period, with a phase drawn from the seed. For your own runs, the kit's clock
gate needs a latch model that Verilator can read. Keep such a model under
``build/``.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module bfd_cluster_tb -Mdir build/tb/cluster \
       tb/bfd_cluster_tb.sv rtl/*.v rtl/macros/*.v build/tb/icg_model.v
   build/tb/cluster/Vbfd_cluster_tb +test=workload +period_ns=1.0

The benches change their inputs 20% of a period after the clock edge and
sample outputs at the edge. Under Verilator, a value written right after
``@(posedge clk)`` can reach the design at that same edge, so inputs are
never written at an edge.

Results
-------

The figures below come from these two runs of the sign-off command, on the
RTL with the runs of ``designs/``:

.. code-block:: sh

   signoff run signoff/bfd_engine.toml --only design,bench,coverage,mutants -j 3 \
       --out /var/cache/dogwood/mutants-out/engine
   signoff run signoff/bfd_cluster.toml --only lock,design,bench -j 3
   signoff run signoff/bfd_cluster.toml --only coverage,mutants -j 2

=================================== =================== ==========================================
figure                              result              check
=================================== =================== ==========================================
engine runs                         10 of 10 pass       ``bench``, 3.1 s of simulation
cluster runs                        12 of 12 pass       ``bench``, 46.2 s of simulation
engine mutants, all modules         27 of 30 caught     ``mutants`` (at least 26)
engine mutants, control logic       18 of 20 caught     ``mutants`` (at least 14)
cluster mutants, all modules        28 of 30 caught     ``mutants`` (at least 26)
cluster mutants, control logic      20 of 20 caught     ``mutants`` (at least 14)
engine lines and branches           100% and 100%       ``coverage`` (at least 90%)
cluster lines and branches          100% and 99.6%      ``coverage``; the test-mode branch of
                                                        ``bfd_reset_sync`` is not reached
``throughput_mbyte_s``              13,288              cluster ``workload``
``mean_iterations_x100``            416                 cluster ``workload``
``lanes``                           64                  cluster ``workload``
=================================== =================== ==========================================

The simulation times are the command's own figure, taken while other jobs
loaded the machine. The cluster's twelve runs simulate 321 us in all, 16 us
of it in ``reset_phase``, and took 46.2 s at a load average of about 10 on
15 cores. That is over the 40 s that the command aims at, which it reports
as a note. The earlier set of runs, with two ``reset_both`` runs and no
``reset_phase``, gave 35.8 s under a similar load, 36.3 s without the seeds
words, and 17.5 s on a quiet machine.
The seeds words lengthen the cluster's ``reconfig`` run from 16 to 23 us of
simulated time.

The throughput window runs from the 16th result to the last of 144, so it
includes the last codewords' drain and slightly understates the steady
state. With two passes of the workload set instead of three the figure drops
to 13,117.

Mutant survivors
~~~~~~~~~~~~~~~~

These mutants survived the earlier runs. With the numbers of the runs above,
only the cluster's mutant 20 is now caught:

======= ====== ================================================== ===========================================
level   number change                                             test
======= ====== ================================================== ===========================================
engine  5      ``decision_read[2]`` stuck at 1                    none, no output uses the extra reads
engine  6      lost reset of the load-valid input register        none, the engine's own reset covers it
engine  17     bit 5 of bank 0's column shift inverted            none, the design's outputs are unchanged
engine  99     ``~stop`` stuck at 1 in the enable of              none at the ports; the load rule is in
               ``channel_capture``                                the specification
engine  104    ``load_channel & ~stop`` stuck at 1 in the enable  none at the ports; the load rule is in
               of ``pass_capture``                                the specification
cluster 13     write clock of engine 3's decision macro 2         none, no word is read at the edge that
               inverted                                           writes it
cluster 20     engine 1, lane 11: a bit of the inverted seed      ``+test=reconfig`` with the seeds set,
               stuck at 0 in the start state                      caught
cluster 24     engine 0: ``read_first`` inverted in the enable    the engine bench's ``grant_gaps`` and
               of the status clock gate                           ``backtoback``; none at the cluster
======= ====== ================================================== ===========================================

None of the engine survivors changes what you see at the ports while
``scan_en`` is low:

* ``~stop`` stuck at 1 in the enable of ``channel_capture``. The channel
  register then loads once more in the cycle after a stop, if a column was in
  issue stage I1. The stop cancels every column in flight, so no stage R
  reads that word. Every column, and every pair of the next syndrome pass,
  loads the register in its own issue stage I2, one cycle before its stage R
  reads it, and the next decode starts two cycles after the stop at the
  earliest.
* ``load_channel & ~stop`` stuck at 1 in the enable of ``pass_capture``. The
  pass register then loads in every cycle. Only a row write of the syndrome
  pass reads it, in stage W, and that pair loaded it in stage E one cycle
  earlier, with or without the mutant. A stop never meets a pair in stage R,
  because it is sampled three cycles after the last pair has left stage W.
* Bit 5 of bank 0's column shift inverted. Inverting the top bit of a 6-bit
  shift adds 32 modulo 64, and the mutant does so for every shift of bank 0
  that ``column_shift`` carries, which are the write of the syndrome pass and
  every read and write of the iterations. Bank 0 then holds the syndrome
  rotated by 32 bits, and every read turns it back by the same amount. The
  forwarding amount is the difference of two such shifts, and the syndrome
  pass reads with the difference of the two table shifts, so neither
  changes. The row flags do not depend on the rotation, so every decision and
  status bit stays the same. A lower bit gives no such fixed rotation.
* ``decision_read[2]`` stuck at 1. Decision macro 2 is then read in every
  cycle, but a lane takes read data only in the cycle after a read that the
  sequencer asked for, so no output uses the extra reads.
* The lost reset of the engine's load-valid input register. The engine holds
  its own reset one cycle longer than ``rst_n``, so a junk word offered in
  the last reset cycle is dropped either way.

The two enable survivors break the load rules that the specification gives
under Register loads. A bench assertion on those rules would have to watch
the registers' clock enables, and a testbench of this project may not reach
inside the design, so the rules are stated but not checked. With ``scan_en``
high every clock gate opens, and in the RTL the first three survivors can
then change the syndrome. The specification gives no decoding result in that
mode, and in the netlist the same pin switches the flip-flops to their
chains, so no bench decodes with it.

The cluster's survivors:

* Mutant 13 writes engine 3's decision macro 2 on the falling clock edge,
  half a cycle early, with the same address and data. A read sees the
  difference only if it reads that word at the rising edge that should have
  written it, and the engine never does. Column ``c`` is written four cycles
  after it is read, together with the read of column ``c + 4``, which lies in
  another macro, across the iteration boundary too. The syndrome pass writes
  pair ``p`` at least four cycles after the copy-out of the previous codeword
  has read it. The pass writes its last pair at the edge that reads column 0
  of the first iteration, at word 106 against word 0.
* Mutant 20 starts lane 11 of engine 1 with one bit of its start state at 0
  (a seed bit that the lane's key inverts), which differs from the right
  value only under a seed with that bit at 0. No earlier cluster run gave
  engine 1 a word whose result depends on that bit. The seeds set decodes one
  word under a seed and under its complement, and its generator checks that
  inverting any one of the 16 start-state bits of any of the 64 lanes changes
  the result under either seed. The ``reconfig`` run sends each of its two
  words eight times once the engines are idle, so that every engine decodes
  both, and it catches mutant 20.
* Mutant 24 makes engine 0's status register load in every cycle but the
  one after a result's first grant, so the register takes the status of the
  buffer being read one cycle early. That status is wrong only when a
  result's first grant follows the previous result's last grant at once, and
  between results ``rs_status`` then shows the other buffer. The cluster
  reads ``rs_status`` only with ``rs_valid``, and its collector passes over an
  engine for 15 cycles after that engine's last slot, so neither case reaches
  the cluster's ports. The engine bench grants back to back and sees it.

The seeds runs were seen to fail, and the arguments above were checked, on a
copy of the RTL under ``build/`` with temporary changes, which was deleted
afterwards (``rtl/`` itself was not changed):

* Bit 6 of lane 1's start state held at 0 at every decode: the engine's
  ``seeds`` run fails on the first word's data, and the nine other engine
  runs pass. Lane 11's bit 14 held at 0 in every engine, the nearest change
  to mutant 20: the engine's ``edge``, ``revert`` and ``seeds`` runs fail, and
  the cluster's ``edge`` and ``reconfig`` runs fail on a seeds word.
* The status-enable change of mutant 24 in every engine: the engine's
  ``grant_gaps`` and ``backtoback`` runs fail on the status of a result's
  first word, and every cluster run passes.
* A monitor on every decision macro for a read and a write of one word at the
  same edge: it reported none in any run of either bench.

The ``revert`` run was added for a survivor of earlier runs, lane 46 with
``need[0] & at_least_one`` stuck at 0. That lane could then never send a
decision back to its received bit at threshold 2, and no earlier set made
lane 46 do so. The engine run above catches it with ``+test=revert``.

Each major check was also seen to fail on a design with a fault injected at
its ports (tag flipped on one beat, ``in_tready`` high during reset, a valid
dropped while stalled, a status bit flipped, ``rs_valid`` one cycle late, an
extra ``ld_free`` pulse, ``rs_status`` changing between words).

Four-state simulation
---------------------

``scripts/four_state.py`` simulates each level's RTL in Icarus from reset
through 300 idle cycles, a configuration packet and one all-zero codeword. It
fails if a control output is unknown in any cycle after reset, or if the
result does not come back. The outputs checked are ``ld_free``, ``ld_idle``,
``rs_valid``, ``rs_ready``, ``rs_last`` and ``scan_out`` at the engine, and
``in_tready``, ``scan_out``, ``out_tvalid``, ``out_tlast`` and
``status_valid`` at the cluster.

By default the script reads revision A's design descriptions. With
``--revision B`` it reads ``designs/bfd_engine_eco.json`` and
``designs/bfd_cluster_eco.json`` and works in ``build/four_state/LEVEL_eco/``,
so you must build the patched copy with ``make revb-rtl`` first. ``make
check`` runs both revisions in its second lane (``check-four-state`` and
``check-four-state-revb``), and ``make signoff`` runs revision A in
``signoff-own`` and revision B in ``signoff-eco-own``.

With ``--break`` the script simulates a copy of the level's RTL in which one
control register has lost its reset, and it must fail. ``make
four-state-test`` runs the broken copies of both levels and both revisions,
and fails if one of them passes or gives no verdict.

=========== ============================ ============================================ ========
level       result                       broken copy                                  time (s)
=========== ============================ ============================================ ========
engine, A   pass, 1,098 cycles           buffer state of ``bfd_channel_buffer``:      2
                                         ``ld_idle`` and ``rs_ready`` unknown from
                                         cycle 2
cluster, A  pass, 1,121 core and 897     read pointer of ``bfd_async_fifo``:          19 to 23
            fabric cycles                ``out_tvalid`` and ``status_valid`` unknown
                                         from fabric cycle 6, no result
engine, B   the same as A                the same as A                                2
cluster, B  the same as A                the same as A                                18 to 22
=========== ============================ ============================================ ========

The times include the compile. A broken cluster copy runs to the 5,000-cycle
limit and takes about a minute.

A lost reset of revision B's new flip-flops does not show here. With the
resets of ``early_stop_off`` and ``refresh_iterations`` removed, both levels
pass, because every configuration writes both registers before they are used
(see Revision B, Findings).

Limits
------

* Scan is not exercised: ``scan_en``, ``test_mode`` and ``scan_in`` are held
  at 0, and the test-mode bypass of the reset synchronizers is not tested.
* The load rules of the channel and pass registers (specification, Register
  loads) are not checked, because neither register shows at a port while
  ``scan_en`` is low.
* Verilator simulates two states, so the checks for unknown values act only
  on a four-state or randomly initialised simulation.
* The tie rule is judged on finishing times computed from the port timing and
  the load bus's one stage per engine. A design with another stage count would
  move the switch point by that difference.
* The check that a status word leads its data is made only while
  ``status_ready`` has been high since the cluster was last empty, because a
  held status path hides the words queued behind its head.
* The engine bench lets ``rs_ready`` fall one cycle later than the interface
  document suggests, and lets ``ld_idle`` trail and lead by a few cycles. Only
  its level during those windows goes unchecked.
* Resets shorter than the minimum, and a reset during the initial reset, are
  not applied. The engine bench holds ``rst_n`` low for 8 to 12 cycles, the
  shortest that the cluster gives an engine.
* Every reset pin changes at least 10 ps away from both clocks' edges, so the
  case in which the first edge does not resolve the pin, which the interface
  allows for silicon, is not simulated.
* Only the 64-lane engine is built and run.
* The gate-level runs on the synthesized and final netlists were not made
  with this version of the benches.

Revision B
----------

Revision B's RTL is the copy that ``make revb-rtl`` writes to
``build/revb/rtl/``. Its benches are revision A's with two patches that
``make revb-bench`` applies to a copy of ``tb/`` in ``build/revb/tb/``, and
``make revb`` writes both copies. A hunk of a bench patch may move when
revision A's bench gains lines elsewhere, but its context must match exactly,
or make stops. ``designs/bfd_engine_eco.json`` and
``designs/bfd_cluster_eco.json`` list the patched copies and their runs. To
run the benches, build the copies with ``make revb`` and run the sign-off
command on a configuration whose design is one of these.

=========================================== ================== ==============================================
patch                                       bench              change
=========================================== ================== ==============================================
``eco/bench_engine_early_stop.patch``       ``bfd_engine_tb``  revision B's case files, ``rs_status`` bit 27
                                                               at 0, decode times, the ``early`` run
``eco/bench_cluster_refresh_bit.patch``     ``bfd_cluster_tb`` revision B's case files, finish times of the
                                                               ``order`` run from the stop column, the
                                                               directed sets in the ``edge`` run
=========================================== ================== ==============================================

Both benches read ``tests/cases/revb/``, which ``model/gen_cases_revb.py``
writes from the model at revision B. For every revision A set it holds the
status words, with bit 27, and the column after which each decode ended. The
two directed sets ``early`` and ``refresh`` are complete sets of their own.
The folder's README lists their codewords. ``python3 model/test_model.py``
replays every file through the model, and was seen to fail with one stop
column and with one bit 27 changed.

Checks
~~~~~~

Revision B's benches make every check of revision A's and the following:

* The case files must follow the interface's rules for each codeword's
  configuration: bit 27 exactly where the codeword converged, is not
  malformed and ran as many iterations as its maximum, that maximum being 1
  or more; a stop column of FFF exactly for a decode of zero iterations, and
  319 for a decode at the limit or under bit 8. A file that breaks a rule
  stops the run. This was seen with bit 27 flipped in one status word and
  with one stop column under bit 8 changed.
* The engine's ``rs_status`` bit 27 is 0 in every result.
* In the engine's replay runs and its ``early`` run, every rise of
  ``rs_ready`` is timed. A codeword whose first word found ``ld_idle`` high
  and both buffers free must see it exactly ``D`` cycles after its
  ``ld_last``, with ``D`` from the interface's table of decode times. A
  codeword whose ``ld_last`` came at least one cycle before the previous
  decode stopped (165 cycles before that result's ``rs_ready``) must start at
  least one cycle after that stop, and exactly as many cycles after it as
  every other such codeword of the run, whether that stop came inside an
  iteration or at its end. A result granted without a rise of ``rs_ready``
  fails a timed run. The runs with grant gaps, held results or resets are
  not timed.
* The cluster's ``order`` run predicts each finish from the codeword's own
  decode time, its stop column included, and not from its iteration count.

Runs
~~~~

The engine bench has revision A's nine runs and ``+test=early``. That run
sends every codeword of ``early`` and ``refresh`` alone to an idle engine, and
every result must be timed from ``ld_last``. It then sends both sets back to
back, so that the second buffer is loaded during the first decode, and at
least 14 results must be timed from the previous stop. It timed 55 results
from an idle engine and 30 after the previous stop.

The cluster bench keeps its twelve runs, the most that the sign-off command
accepts, so its ``edge`` run replays ``early`` and ``refresh`` after ``edge``,
``smoke`` and ``dr1``, with 30% input gaps, noise on ``in_tuser`` and random
readies. The two runs of revision A's bench that fail on revision B are
brought to its rules. ``edge`` now expects bit 27 on codeword 0xDF6A, which
converges in the 12th of 12 iterations, and ``order`` sets and judges the
finishing gap from each codeword's decode time. Its codewords stop after
column 96 of iteration 6 on engine 0 and column 122 of iteration 2 on engine 7,
and the run now aims at, and sees, gaps of -120, -2, -1, 0, 1, 2 and 120
cycles.

Cases and bad designs
~~~~~~~~~~~~~~~~~~~~~

Each case was seen to fail on a bad design: revision A's RTL, or a scratch
copy of revision B's RTL with one fault, which a plusarg picks so that one
build serves every fault. The engine's faults ran under Verilator directly
and the cluster's under the sign-off command's bench check, each on a
configuration outside the repository. The copies are not kept.

====== ======================================================================================
design fault
====== ======================================================================================
A      revision A's RTL
E1     bit 8 of the register beat ignored, so the early stop is always on
E2     the zero test also made during the syndrome pass
C1     bit 27 without the test that the maximum is 1 or more
C2     bit 27 without the malformed test
C3     bit 27 read from the limit bit alone at the status FIFO's output
C4     the cluster's copy of the maximum loaded only while it is 0
C5     bit 25 not cleared on a word that carries bit 27
C6     bit 27 also one iteration below the maximum
====== ======================================================================================

=============================================== ============================== =========== =============
case                                            codewords                      runs        fails on
=============================================== ============================== =========== =============
stop at the first column of iteration 1 and 0,  ``early`` 2D7B, D0C1, 2D3E,    ``early``,  A (engine:
and at columns 1 and 3                          1F78                           ``edge``    ``rs_ready``
                                                                                           319 cycles
                                                                                           late)
stop in the middle of an iteration (160, 161,   ``early`` 8E4D, FAAF, F6A2,    the same    A
200), and after the second of two wrong bits    162C
stop at columns 316 to 318, the columns in      ``early`` 00E7, B753, 5314     the same    A
flight crossing into the next iteration
stop at the last column (319)                   ``early`` 6157, 3249,          the same    E2 (6157)
                                                ``refresh`` BABE
stops inside iterations 3 and 4 of the          ``early`` 7637, EC2F, 8A2C,    the same    A
standard schedule                               37EA; the revision A sets
stop in the last permitted iteration            ``early`` 2D7B to 6157,        the same    A
                                                ``refresh`` FE14, 7EFB, 2E41
zero syndrome at the start                      ``early`` 4EA6, ``refresh``    the same    E2 (4EA6)
                                                C0B2, 2533
back-to-back codewords, the first stopping      ``early`` and ``refresh``      ``early``,  A (``smoke``:
early                                           back to back; replays          replays     8000 and 7FFF)
early stop off by bit 8                         ``early`` 7A8A, 9B88, F89F,    ``early``,  E1
                                                B1E9, ``refresh`` 5957         ``edge``
early stop on again (bit 8 cleared)             ``early`` B865, 6D19           the same    A
bit 27 set: converged in the last permitted     ``refresh`` FE14, BABE, 5957,  ``edge``    A, C5
iteration, part-way, at its end, early stop     7EFB, 2E41; ``early``
off, a maximum of 1 and of 31                   2D7B to 6157, 162C
bit 27 under the maximum of the latest          every configuration of         ``edge``    C4
configuration                                   ``early`` and ``refresh``
bit 27 clear: converged earlier                 ``refresh`` A41D, 58F2, 8D3B   ``edge``    C6
bit 27 clear: limit                             ``refresh`` A735, D9C1, A27E   ``edge``    C3
bit 27 clear: malformed                         ``refresh`` EF51, C5B7         ``edge``    C2
bit 27 clear: zero syndrome under a maximum     ``refresh`` 2533, ``edge``     ``edge``    C1
of 0                                            6AB1
finish order with early stops                   ``order``                      ``order``   A
=============================================== ============================== =========== =============

Results
~~~~~~~

The sign-off command gave these results on revision B's RTL with the runs of
``designs/bfd_engine_eco.json`` and ``designs/bfd_cluster_eco.json``, from
commit 48a0828:

=================================== =================== ==========================================
figure                              result              run
=================================== =================== ==========================================
engine runs                         10 of 10 pass       ``signoff run ... --only lock,design,bench
                                                        -j 3``, 4.5 s of simulation
cluster runs                        12 of 12 pass       the same, 37.7 s of simulation
``throughput_mbyte_s``              14,610              cluster ``workload``
``mean_iterations_x100``            416                 cluster ``workload``
``lanes``                           64                  cluster ``workload``
=================================== =================== ==========================================

Both runs used configurations outside the repository that differ from
``signoff/bfd_engine.toml`` and ``signoff/bfd_cluster.toml`` only in their
design description, each with its own output folder. Revision A's workload
run gave 13,288 MB/s at the same mean, so the early stop gains 10% at the
cluster's output. The cluster's twelve runs took 37.7 s of simulation on a
busy machine (35.9 s in an earlier run of the same benches), against the 40 s
that the sign-off command allows for all runs together, because the ``edge`` run now also decodes two codewords of about
10,000 cycles each (31 and 30 iterations). With the reset runs as they now
stand, ``reset_phase`` in place of the second ``reset_both`` run, the
cluster's twelve runs on revision B pass in 47 s of simulation on the loaded
machine.

Findings
~~~~~~~~

* A codeword loaded in time starts its decode two cycles after the previous
  stop, with the early stop on and off. The interface allows this ("at the
  earliest"), but the specification's throughput paragraph for revision B
  counts one cycle (171 + 320(n - 1) + c cycles a codeword), so its derived
  figures are about one cycle a codeword optimistic. The bench checks at
  least one cycle, and the same gap for every such decode.
* The reset values of ``early_stop_off`` and of the cluster's copy of the
  maximum cannot be seen at the ports. Every configuration writes the whole
  register beat, and after reset the maximum is 0, which sets neither the
  early stop's nor bit 27's outcome apart.

Limits
~~~~~~

* The gap from a stop to the next start is taken from the first decode of a
  run that follows a stop, so a design that always waits a fixed number of
  cycles other than two passes.
* A decode at the limit, or one that converges after column 319, has the
  same decode time in both revisions, so only E2, which breaks every decode,
  shows that the engine times them. No fault of its own was made for them.
* The bad designs E1 to C6 are faults placed by hand, not the sign-off
  command's mutants. Coverage and mutants were not run on revision B.
* Bit 27 without the converged test was tried first for the limit case and
  passed, rightly: a word at the limit already carries the limit bit, so
  marking it changes nothing, and that term of the marking logic cannot be
  seen at the ports.
* The bench's own guards in the ``early`` run (every result timed from an
  idle engine, at least 14 timed after the previous stop, no grant without a
  rise of ``rs_ready``) were not seen to fail.

The earlier checks on revision B still stand:

============================ ======================================== ============================================
check                        run                                      result
============================ ======================================== ============================================
patches apply                ``make revb-rtl``                        both apply exactly; on a scratch copy the
                                                                      target fails on a one-line offset and on a
                                                                      rejected hunk
model self-test              ``python3 model/test_model.py``          21 of 21 pass, seven of them on revision B
broken model rules           the same, with bit 27 set for malformed  1 and 3 checks fail, then the model was
                             words, then with the stop one column     restored
                             late
engine synthesis             ``flow/synth.tcl`` on the patched copy   40,714 cells, 6,118 flip-flops (revision A
                                                                      in the same setup: 40,743 and 6,117)
cluster synthesis, engine    ``flow/synth.tcl`` on the patched copy   23,419 cells, 7,879 flip-flops (revision A:
as a black box                                                        23,441 and 7,874)
changed logic alone          Yosys and ABC on the new expressions,    engine stop 4 cells instead of 1; cluster
                             RVT at SS                                15 cells of comparison and decoding, and 5
                                                                      flip-flops and 15 cells of capture
decode time                  a temporary testbench on ``bfd_engine``, 36 decodes on each revision: stops at
                             not kept in the repository               columns 0 to 3, 100, 161 and 317 to 319 of
                                                                      iterations 0 and 1, zero syndrome, limit
                                                                      and noisy words, early stop on and off;
                                                                      2 more on revision B with a maximum of 0;
                                                                      every ``D`` equals the interface table,
                                                                      every word and status the model's
============================ ======================================== ============================================

The cluster row above was synthesized while the synthesis step still
black-boxed a hardened block only by its path in ``rtl/``, so that run left
the engine's file out of the list. The step now finds the block by its module
name in the listed sources, and ``make build/bfd_cluster_eco/1_synth.v`` keeps
the eight engines as blocks (23,454 cells). Revision A's netlists of both
levels came out byte-identical before and after that change.

These were not run on revision B: coverage, mutants, the gate-level runs,
timing, and the whole sign-off of the ECO layouts. The four-state simulation
runs on both revisions (see Four-state simulation). The equivalence and scan
shift of the edited netlists are below.

Revision B layouts
------------------

Each level's revision B is an ECO on its routed revision A database
(``make engine-eco-revb`` and ``make cluster-eco-revb``, in
``build/bfd_engine_eco/`` and ``build/bfd_cluster_eco/``). The change scripts
find the registers and ports that they join by name and build the new logic
from the spare cells where a spare of the right kind is left. Sign-off's
equivalence check holds each edited netlist to the synthesis of revision B's
RTL, and its ``[frozen]`` table holds the pins, their order and the outline.
``make eco-checks`` checks what that table cannot express:

=================== ============================================================= ===========================================
check               what it compares with the start                               seen to fail on
=================== ============================================================= ===========================================
``grid``            every wire and via of the supply nets                         one VDD via taken out
``clock_tree``      the tree's cells, masters, places and orientation             the root buffer moved one site
``clock_sinks``     every sink of the tree still on its leaf net                  one register taken off its leaf
``new_flop_leaves`` each new flip-flop on a leaf net of the tree                  the new flip-flop on a clock net of its own
``new_flop_chains`` each new flip-flop between one scan source and one scan input its scan input cut
scan shift          every chain of the revision B netlist                         the new flip-flop's scan input tied to 0
=================== ============================================================= ===========================================

``make engine-eco-checks-test`` repeats the failing cases on the engine.
