Design review
=============

The plan was reviewed twice against the requirements before design work, by
reviewers who worked concrete cases through it. Each row gives the failing
case, its severity, the fix now in the specification (or the reason for
none), and the test or run that covers it. Rows R1 to R11 come from the first
review, S1 to S5 from the second, and D1 to D3 were found while the
specification was written.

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
     - Cluster bench ``test=reset_core`` and ``test=reset_fabric``.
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
