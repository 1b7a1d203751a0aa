Design review
=============

The plan was reviewed twice against the requirements before design work, by
reviewers who worked concrete cases through it. Each row gives the failing
case, its severity, the fix now in the specification (or the reason for
none), and the test or run that covers it. Rows R1 to R11 come from the first
review, S1 to S5 from the second, and D1 to D3 were found while the
specification was written. Revision B has its own table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Column ``c+2`` is read while ``c+1`` is evaluated, so the flips of ``c``
       had to pass the write rotator, the row select and the read rotator in
       one cycle, about 17 levels against the loop's 12.
     - medium
     - The read register sits at the row-select output in row order and the
       bypass XORs the write rotator's output in ahead of it (about eight
       levels). The read and forwarding rotators run side by side in stage E,
       and the random decision is registered a cycle ahead.
     - Engine bench run ``test=dr1`` (dense row sharing with flips on
       consecutive columns); the placed timing report listing the loop and
       the bypass path.
   * - R2
     - The tag reached the collector with the last word, after beats 0 to 63
       had left without a tag on ``out_tuser``.
     - high
     - The engine holds the whole status, tag included, from its first result
       word.
     - Cluster bench checks ``out_tuser`` on every beat, with two engines'
       results back to back (``test=order``).
   * - R3
     - With engine 0's last grant at ``t`` and engine 7's first at ``t+1``,
       engine 7's first word met one of engine 0's words in the chain.
     - high
     - The collector assigns every word an arrival slot and grants it the
       engine's fixed latency earlier.
     - Cluster bench ``test=order``: engines 0 and 7 finish together in both
       orders, every beat checked.
   * - R4
     - Credits per 256-bit entry gave engine 0 only 0.55 to 0.64 words a
       cycle, for 11.7 to 12.4 GB/s.
     - high
     - Credits count 128-bit words (32) and grants go out ahead by arrival
       slot.
     - The workload run's throughput figure; ``test=backpressure``.
   * - R5
     - A one-beat packet to an engine with one free buffer, followed two
       cycles later by another codeword, overwrote a buffer in use.
     - high
     - Every codeword is exactly 160 load words, padded or cut, with the
       malformed bit. The dispatch keeps its own free-buffer count.
     - Cluster bench ``test=malformed``: short and long packets followed at
       once by codewords and by a configuration packet.
   * - R6
     - At 32 lanes an engine returns 7.5 GB/s against a fixed 13,000 MB/s.
     - medium
     - The goal is throughput scaled to 64 lanes, and the workload prints
       the lane count. Only 64 lanes are built.
     - The cluster's goals check.
   * - R7
     - Asynchronous-reset flip-flops at the top cannot be scan flip-flops.
     - medium
     - Synchronous reset everywhere but the reset synchronizers, which test
       mode bypasses. Handshakes are ANDed with the synchronized reset.
     - Reset runs of both benches; the scan shift simulation and the count
       of flip-flops off the chains come with scan stitching.
   * - R8
     - With ``out_tready`` low after 16 beats, a receiver that waits for the
       status first never got it.
     - medium
     - The status is written when the codeword's first word arrives, before
       its first beat.
     - Cluster bench ``test=status_order``, both ways round.
   * - R9
     - The engine's clock latency became hold skew at every engine input,
       about 650 hold buffers an engine.
     - medium
     - The engine's latency goes into its timing view and the tap's channel
       branch is delayed to match.
     - Flat timing across the hierarchy at both corners
       (``scripts/flat_timing.py``, run by ``make signoff``). The cluster's
       clock tree stage reads the latency from the engine's slow view (384 ps)
       and delays each branch to it; ``4_cts.taps.rpt`` lists each group's
       mean arrival against that target. On the routed engine's views the
       cluster's hold at FF was -17.6 ps before its hold ECO, where the early
       views had given +7.0 ps. On the final layouts, flat timing with the
       eight engines' netlists and parasitics gave hold across the engines'
       ports of +2.0 ps at SS and +5.1 ps at FF in the functional mode, and
       setup +53.5 ps at SS; it fails at FF on the ``in_tready`` port alone
       (-2.4 ps), which is not an engine port (``runs/full-pass.rst``).
   * - R10
     - Neither a balanced tree nor a plain spine met hold at the inputs and
       setup on the way back along 1,300 um.
     - medium
     - A spine with one tap per channel, and every signal registered once per
       channel in both directions.
     - Flat timing, and the report of clock arrival at each tap that the
       cluster's clock tree stage writes (``4_cts.taps.rpt``). At the tree
       stage the eight engine clock pins were within 25 ps of each other at
       SS (586 to 611 ps after the pin); with global-route parasitics they
       were 618 to 673 ps, and the global route stage now reports them too
       (``runs/cluster-cts.rst``). With the end logic spread, the global route
       read 623 to 658 ps. Flat timing on the final layouts passed setup in
       both directions across every engine's ports at both corners (worst
       +408.2 ps at SS, out of an engine) (``runs/full-pass.rst``).
   * - R11
     - The top's 11,000-cell estimate leaves out about 6,850 flip-flops and
       4,100 muxes.
     - low
     - The plan counts about 15,000 cells, and the ceiling stays at 22,000.
     - The cell count by unit at the first synthesis (runs record).
   * - S1
     - Engine 7 sends codeword N, engine 0 (14 cycles further) starts N+1 13
       cycles early. Credits run out with ``out_tready`` low, engine 0's
       words are on their way and engine 7's are not granted, so N+1's words
       land inside N.
     - high
     - Slots are assigned in slot order at the longest latency ahead, the
       credit is taken at assignment, and an assigned grant is never
       withheld. The 32 words of the output FIFO cover the round trip.
     - Cluster bench ``test=backpressure`` and ``test=order``.
   * - S2
     - ``ld_free`` as a level cannot show a release while the other buffer is
       free, so spaced codewords lose the dispatch's counts and the cluster
       hangs.
     - high
     - ``ld_free`` is a one-cycle pulse for every buffer released, and the
       counts start at two.
     - Engine bench counts the pulses in every run; cluster runs with spaced
       codewords (``test=edge``, ``test=reconfig``).
   * - S3
     - The cluster's IR-drop run has no power figure for the engines, so a
       run with only the top's own cells meets 1.5% easily.
     - medium
     - The cluster's IR run loads every engine with its power from the
       engine's own sign-off run (the sign-off default for a hardened
       block), 13 mW of SRAM included.
     - The cluster's power and IR checks, with the routed cluster.
   * - S4
     - Nothing on the input stream told a configuration packet from a
       codeword, since the tag takes all 16 bits of ``in_tuser``.
     - high
     - ``in_tuser`` is 17 bits, and bit 16 marks a configuration packet.
     - Tags of 0x8000 and above in every vector set; ``test=reconfig``.
   * - S5
     - A core reset alone cut a codeword whose converged status had already
       left, and its tail then ran into the next packet.
     - medium
     - Either reset resets the whole cluster. A packet in progress ends
       without ``out_tlast`` and the receiver drops it.
     - Cluster bench ``test=reset_alone``.
   * - D1
     - The review's case for R1 (columns ``j`` and ``j+2`` share a row, ``j+1``
       does not) cannot occur, because ``j+1`` is the twin of ``j`` or of
       ``j+2`` and shares all its rows.
     - low
     - None needed. Bypass and forwarding are tested together, with different
       shifts.
     - Engine bench ``test=dr1``.
   * - D2
     - The two columns of a pair have different shifts in every bank, so the
       flip register, shared by all banks, cannot carry a pair's combined
       syndrome update.
     - low
     - The syndrome pass registers one combined vector per bank (256
       flip-flops) ahead of the write rotators.
     - Every bench run starts with a syndrome pass; ``test=edge`` includes a
       word with a zero syndrome.
   * - D3
     - The syndrome pass of codeword N+1 writes the decision macros while the
       copy-out of N reads them.
     - low
     - The two run in lockstep on separate ports, and the copy-out reads pair
       ``p`` four cycles before the syndrome pass writes it.
     - Engine bench ``test=backtoback``.

Revision B
----------

The two changes of revision B (the engine's early stop and the cluster's
read-refresh bit) were reviewed against the requirements and the revision B
parts of the specification and the interface document, in the same way. Each
case was first settled on paper, then checked against the reference model
with ``revision="B"`` and, where the model cannot show it, against revision
B's RTL (``make revb-rtl``) in a short directed simulation. The simulations
used a probe bench outside the repository on ``bfd_engine`` and on
``bfd_cluster``. It checked every result word and status word against the
model and, on an engine that was idle before the load, the decode time ``D``
of the interface. It is not kept in the repository, so where a row names
only the probe, no repository test covers the case yet. Rows that hold are
kept so that you can see what was checked.

Column numbers below are those of the early stop's description: ``c`` is the
first column after whose flips the syndrome is zero, and ``s`` is the cycle
in which the sequencer ends the decode.

.. list-table::
   :header-rows: 1
   :widths: 5 32 13 28 22

   * - id
     - case
     - where
     - result
     - covered by
   * - B1
     - A stop at the first column of an iteration (``c`` = 0 in iterations 0
       and 1, one cycle after revision A's sample of iteration 0 saw a
       nonzero syndrome), in its middle (150 to 152) and at its end (319,
       the cycle of revision A's sample).
     - Specification, Early stop; interface, Decode time
     - Holds. ``D`` was 337, 657, 807 to 809 and 976 cycles, as the table
       gives, with the status and every result word as the model's.
     - Model self-test, the check that revision B ends after the first zero
       column. No bench case in the repository checks ``D`` yet, so only
       the probe covers the RTL.
   * - B2
     - A stop at ``c`` = 312 to 318 of an iteration that is not the last.
       By cycle ``s`` column 0 of the next iteration has been issued, so an
       iteration count taken from the issue stage would read one too high.
     - Specification, Early stop
     - Holds. The count comes from the register that only a sample loads,
       and every stop reported two iterations at a maximum of 3. A
       sequencer that reported the issue stage's count was seen to fail
       after columns 312 to 319, and to pass at a maximum of 2, so the case
       needs an iteration that is not the last.
     - Probe only. No bench case yet.
   * - B3
     - A stop inside the last permitted iteration (at a maximum of 2 after
       the columns of B1 and B2 in iteration 1, at a maximum of 1 after
       columns 0, 5, 160, 316, 318 and 319 of iteration 0), and at a
       maximum of 31 a convergence after column 315 of iteration 30 and
       after column 316 of iteration 29.
     - Specification, Early stop
     - Holds. The limit bit is clear, the count equals the maximum (31 fits
       the five-bit field) and no column is issued past the last iteration.
     - Model self-test, the read-refresh check. Probe on the engine. No
       bench case yet.
   * - B4
     - The zero test against flips still in the pipeline. Columns ``c+1``
       and ``c+2`` are evaluated while the flag still reads nonzero, and
       see the flips of ``c`` only through the forwarding rotator and the
       bypass.
     - Specification, Early stop
     - Holds. The flag reads the rows alone, three cycles late, and a zero
       syndrome flips nothing because every threshold is at least 2. A
       model search gave six codewords whose stop moves when the forwarding
       path is left out (stops after columns 233, 311, 115 of iteration 1
       and 46, 234, 169 of iteration 2). The RTL matched the model on all
       six.
     - Engine bench ``test=dr1`` on revision B checks the paths, but not
       at a stop. The six codewords ran only in the probe.
   * - B5
     - Copy-out against late decision writes. Column ``c+3`` writes its
       decisions at the end of ``s`` while columns ``c+4`` to ``c+8`` are
       cancelled. A cancelled column that still read a decision macro
       would take the read port that the copy-out uses from ``s + 2``.
     - Specification, Early stop
     - Holds. The stop clears the issue stages before they read a macro,
       and the copy-out's first read is at the end of ``s + 2``. Stops at
       ``c`` of every residue mod 3 returned every word unchanged.
     - Engine bench ``test=backtoback`` on revision B (revision A's
       vectors). Probe for the residues.
   * - B6
     - Back-to-back codewords where the first stops early. The next
       decode clears the banks, so the flag reads zero through its
       syndrome pass.
     - Specification, Early stop
     - Holds for the design, because the stop term is held off by
       ``pass_check`` from the first cycle of a decode. The probe saw a
       sequencer without that term end a decode at its pass. Spec
       wrong (low): the next decode starts in cycle ``s + 2``, not
       ``s + 1``, because the buffer pointer moves on the registered
       ``decode_done``. A codeword that stops after column ``c`` therefore
       takes ``172 + 320(n - 1) + c`` cycles, in both revisions. The
       specification now says so.
     - Probe: 23 immediate starts (9 of them with the early stop off, and
       the same on revision A's RTL), each result ready exactly
       ``stop + 2`` cycles after the one before. The engine bench checks no
       such time.
   * - B7
     - A zero syndrome after the syndrome pass, with the early stop on and
       off, alone and straight after an early stop.
     - Specification, Early stop
     - Holds. The decode ends at the pass's sample with zero iterations
       (``D`` = 335), and bit 8 changes nothing.
     - Model self-test, the stop timing check. Engine bench ``test=edge``
       on revision B. Probe.
   * - B8
     - A configuration change while codewords are in flight: bit 8, the
       maximum that bit 27 compares with, and which engine's copy the top
       keeps.
     - Specification, Read-refresh bit; interface, Configuration packet
     - Holds. A configuration waits until every buffer is released, after
       the last status word has entered the FIFO. The top loads its copy
       from engine 7's first configuration word, decoding ``ld_kind`` = 1
       exactly with engine 7's valid, and a codeword's first word carries
       kind 0. Over maxima 2, 3, 2 with bit 8 set, 1 with the register beat
       alone, and 0, all 21 status words matched the model.
     - Cluster bench ``test=reconfig`` on revision B (no word marked).
       Probe for the marked words.
   * - B9
     - A reset in mid-traffic, then a configuration in the first cycle after
       it with a maximum that differs from the one before.
     - Specification, Read-refresh bit; interface, Resets
     - Holds. The top's copy takes engine 7's reset, and the configuration
       reached engine 7 18 cycles after that reset ended, because the
       dispatch waits for ``ld_idle``. Note that the reset values of
       ``early_stop_off`` and ``refresh_iterations`` cannot be seen at the
       ports, since the maximum is 0 after reset and every configuration
       writes both, so no port test can catch a mutant of either reset.
     - Cluster bench ``test=reset_alone`` on
       revision B (no word marked). Probe for a marked word after reset.
   * - B10
     - Malformed and limit-reached codewords: a long packet that converges
       in its last permitted iteration, a word that reaches the limit, and
       a maximum of 0.
     - Interface, Status word
     - Holds. They read 0x0502xxxx, 0x0202xxxx and 0x0200xxxx, with bit 27
       clear. A top without the malformed term was seen to fail the probe.
     - Model self-test, the read-refresh check. Cluster bench
       ``test=malformed`` on revision B. Probe.
   * - B11
     - Status order across engines when early stops change which engine
       finishes first.
     - Interface, Ordering
     - Holds. Bit 27 is formed as the word enters the status FIFO from one
       copy for all engines, so the order rules of revision A apply
       unchanged.
     - Cluster bench ``test=order`` fails on revision B because it predicts
       finishing times at revision A's timing (a bench limit, listed in the
       verification document).
   * - B12
     - What firmware can learn from bit 27, and what it cannot.
     - Specification, Read-refresh bit
     - Holds. Bit 27 equals converged AND NOT malformed AND an iteration
       count equal to the maximum firmware wrote, so it carries no
       information that bits 16 to 26 lack. It cannot tell a convergence
       part-way through the last iteration from one at its end, and at a
       maximum of 1 it marks every corrected word. Because a zero syndrome
       flips nothing, the early stop cannot change a result, so bit 8
       restores revision A's timing only and the miscorrection risk is the
       same either way. Nothing holds bit 27 at 0, so firmware must ignore
       it if the bit is not approved.
     - Model self-test: revision B returns revision A's decisions and
       fields with the early stop on or off, and the 88 codewords of
       ``tests/cases`` differ only in bit 27.
   * - B13
     - The issue stages counted in the pipeline description.
     - Specification, Pipeline
     - Spec wrong (low). The pipeline section names two issue stages, but
       the early stop's table, the cycle table and the RTL have three (I0,
       I1, I2). The cycle numbers are right. The pipeline section now
       names three.
     - Probe ``D`` checks (B1).
   * - B14
     - Revision B's throughput estimate (15.1 GB/s from the mean stop
       column).
     - Specification, Early stop
     - Spec gap (low). The estimate takes the mean decode period only. A
       short decode leaves the engine waiting for its other buffer's
       read-out and reload, which the probe saw in 4 of 27 back-to-back
       gaps, and B6 adds one cycle a codeword. The revision A workload on
       revision B's RTL gave 14,610 MB/s. The specification now calls
       the estimate optimistic.
     - Cluster bench ``test=workload`` on revision B's RTL (verification
       document). No revision B workload run yet.
