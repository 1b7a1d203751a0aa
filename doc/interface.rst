DOGWOOD-BFD interface
=====================

This document gives everything that is seen at the ports of ``bfd_cluster`` and
``bfd_engine``: the packet formats, the configuration registers, the decoding
rule that fixes every output bit, the status word, the ordering rules and the
resets. A testbench can be written from it alone.

Code and decoding rule
----------------------

The code is a quasi-cyclic LDPC code of 320 block columns and 40 block rows of
64 x 64 circulants. Block rows are grouped in four banks of ten. Block column
``c`` (0 to 319) has exactly one circulant in each bank ``k`` (0 to 3), placed
in row ``R[k][c]`` (0 to 9) of that bank with shift ``s[k][c]`` (0 to 63). Block
columns ``2p`` and ``2p+1`` form twin pair ``p`` (0 to 159) and have the same
row in every bank.

Codeword bit ``n = 64c + b`` is bit ``b`` of block column ``c``. It is checked
by check ``(b + s[k][c]) mod 64`` of block row ``R[k][c]`` in bank ``k``. For a
64-bit vector ``v``, ``rotl(v, s)`` has bit ``i`` equal to ``v[(i - s) mod 64]``,
so column ``c`` contributes ``rotl(x_c, s[k][c])`` to its row of bank ``k``.

The code in use is given by the code table (see `Configuration packet`_). The
project's own code, with girth at least six, is built by
``model/bfd_code.py``.

Decoding
~~~~~~~~

A decode keeps the received word ``r``, the decisions ``d`` and the syndrome
``S`` (four banks of ten 64-bit rows).

1. Syndrome pass. ``S`` is cleared, then every column XORs
   ``rotl(r_c, s[k][c])`` into row ``R[k][c]`` of each bank. ``d`` is set to
   ``r``.
2. If ``S`` is zero, the decode ends with zero iterations, converged.
   Otherwise, if the maximum iteration count is zero, it ends with zero
   iterations and the limit bit set.
3. Iteration ``i`` (from 0) visits ``c = 0, 1, ..., 319`` in order. For column
   ``c`` every lane ``b`` (0 to 63) forms

   * ``count = sum over k of S[k][R[k][c]][(b + s[k][c]) mod 64] + (d[64c+b] xor r[64c+b])``
   * ``flip = (count >= T_i) and (rnd_b <= P_i)``

   where ``T_i`` and ``P_i`` are the threshold and flip probability of
   schedule entry ``min(i, 7)`` and ``rnd_b`` is lane ``b``'s random byte for
   this column. Every lane with ``flip`` set inverts its decision, and
   ``rotl(flip, s[k][c])`` is XORed into row ``R[k][c]`` of each bank before
   column ``c + 1`` is evaluated.
4. After column 319, if ``S`` is zero the decode ends converged with
   ``i + 1`` iterations. If ``i + 1`` equals the maximum iteration count the
   decode ends with the limit bit set and ``i + 1`` iterations. Otherwise
   iteration ``i + 1`` follows.

The result is ``d`` as it stands at the end, all 20,480 bits, parity included.
Because thresholds below 2 are raised to 2, a zero syndrome never flips a bit.

Revision B also tests ``S`` after every column of an iteration, unless bit 8
of the register beat is set. When ``S`` is zero after column ``c`` of
iteration ``i``, the decode ends there, converged with ``i + 1`` iterations
and the limit bit clear. The result and the status fields are those that step
4 gives at the end of iteration ``i``, because the columns after ``c`` flip
nothing. Only the time at which the result is ready changes (see `Engine
ports`_). The decode of a word whose syndrome is zero after step 1 is the same
in both revisions.

Random bytes
~~~~~~~~~~~~

Every lane owns a 16-bit Galois LFSR, ``step(x) = (x >> 1) xor (0xB400 if x is odd else 0)``.
At the start of each decode lane ``b`` loads
``x = (seed xor key_b) or 1`` with ``key_b = (0x9E37 * (b + 1)) mod 65536``.
Before every evaluated column (``320i + c`` counts them from 0) the lane
applies ``step`` eight times and takes ``rnd_b = x and 0xFF``. The sequence
restarts at every decode, so a codeword decodes the same way every time.

Input stream
------------

All input ports are on ``core_clk`` and sampled on its rising edge. A beat is
taken when ``in_tvalid`` and ``in_tready`` are both high. The cluster accepts
at most one beat every other cycle.

======================= ===== ========================================================
port                    width meaning
======================= ===== ========================================================
``in_tdata``            256   beat
``in_tvalid``           1     beat valid
``in_tlast``            1     last beat of a packet
``in_tuser``            17    bit 16 marks a configuration packet, bits 15:0 the tag;
                              read on the first beat of a packet only
``in_tready``           1     the cluster takes the beat
======================= ===== ========================================================

``in_tuser`` is 17 bits wide so that the codeword tag keeps all 16 bits and no
tag value can be mistaken for a configuration packet.

Codeword packet
~~~~~~~~~~~~~~~

A codeword is 80 beats. Beat ``j`` holds codeword bits ``256j`` to
``256j + 255``, bit ``n`` of the codeword in bit ``n mod 256`` of the beat. The
tag on ``in_tuser[15:0]`` of the first beat is returned with the result.

A packet whose ``in_tlast`` comes before beat 79 is short: the missing bits are
taken as zero. A packet without ``in_tlast`` on beat 79 is long: beats after
beat 79 are accepted and dropped up to and including the one with ``in_tlast``.
Both are decoded as 80 beats and reported with the malformed bit set.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A packet whose first beat has ``in_tuser[16]`` set is a configuration packet.
Its first beat is the register beat, and beats 1 to 40 are code-table words 0
to 39. Beats after beat 40 are accepted and dropped. A shorter packet updates
the registers and as many table words as it holds; the rest keep their values.
Every engine takes the same configuration. Its first beat is taken, and
``in_tready`` then stays low until every engine has returned all its results.
Codewords taken after it are decoded with it.

Register beat:

========== =============================================================
bits       field
========== =============================================================
4:0        maximum iteration count, 0 to 31
8          early stop off (revision B): 1 ends every decode at the end of an
           iteration, as revision A does; revision A ignores it
31:16      random seed
71:64      flip probability ``P_0``; a lane flips with probability (P+1)/256
74:72      threshold ``T_0``; 0 and 1 are read as 2, 6 and 7 never flip
87:80      ``P_1``, and so on: entry ``e`` has ``P_e`` at ``64+16e`` and ``T_e`` at ``72+16e``
========== =============================================================

All other bits are ignored. After reset the maximum iteration count is 0, the
seed 0, every threshold 2 and every probability 0, the early stop of
revision B is on (bit 8 reads 0), and the code table holds whatever its
memory held.

Code-table word ``w`` describes pairs ``4w`` to ``4w+3``. Pair ``4w+q`` takes
bits ``64q`` to ``64q+63`` of the word:

============ ======================================================================
bits         field (relative to 64q)
============ ======================================================================
4k+3:4k      ``R[k][2p]`` = ``R[k][2p+1]``, bank ``k`` = 0 to 3; values 10 to 15 are not allowed
21+6k:16+6k  ``s[k][2p]``
45+6k:40+6k  ``s[k][2p+1]``
============ ======================================================================

Output stream and status
------------------------

All output ports are on ``fabric_clk``.

======================= ===== ========================================================
port                    width meaning
======================= ===== ========================================================
``out_tdata``           256   corrected codeword beat, same bit order as the input
``out_tvalid``          1     beat valid
``out_tlast``           1     beat 79 of a codeword
``out_tuser``           16    the codeword's tag, on every beat
``out_tready``          1     the receiver takes the beat
``status_data``         32    status word, one per codeword
``status_valid``        1     status word valid
``status_ready``        1     the receiver takes the status word
======================= ===== ========================================================

A beat or status word leaves when valid and ready are both high. Valid stays
high, and data stays unchanged, until then. Every codeword returns exactly 80
beats and one status word.

Status word:

====== =================================================================
bits   field
====== =================================================================
15:0   tag
20:16  flipping iterations run (0 for a word whose syndrome was zero)
24     converged: the syndrome was zero at the end
25     limit reached: the decode ended at the maximum iteration count without converging
26     malformed: the packet was short or long
27     read refresh (revision B; 0 in revision A): the codeword converged in
       its last permitted iteration
others 0
====== =================================================================

Bit 27 is set when the codeword converged, is not malformed, and its
iteration count equals the maximum iteration count under which it was
decoded, and that count is 1 or more. The early stop does not change it.

=============================================================== ===== ===== ===== =====
codeword                                                        24    25    26    27
=============================================================== ===== ===== ===== =====
converged in its last permitted iteration, part-way or at the   1     0     0     1
end, early stop on or off
converged in an earlier iteration                               1     0     0     0
zero syndrome from the start (0 iterations), any maximum        1     0     0     0
reached the limit, including a maximum of 0                     0     1     0     0
malformed, converged in its last permitted iteration            1     0     1     0
=============================================================== ===== ===== ===== =====

A configuration packet waits until every engine has returned its results, so
every codeword is decoded and marked under the same maximum.

A codeword that did not converge is returned as its decisions stand, so the
soft decoder can start from them.

Ordering
~~~~~~~~

* Results leave in the order in which the engines finish them, not in input
  order. The tag identifies each codeword.
* When two engines finish in the same cycle (``rs_ready`` rises at their
  pins in the same cycle), the lower-numbered engine's codeword leaves first.
* An engine whose second result is ready while its first is leaving keeps
  ``rs_ready`` high, so the cluster cannot see when the second finished. The
  second is ranked as ready once the first's last word has been granted.
  When a second result is ranked in the cycle in which another engine's
  ``rs_ready`` rises, either may leave first.
* A codeword's status word is written before its first beat, so the receiver
  may wait on either link first. It must still read both: the status path
  holds four words, and once it is full no further codeword starts to leave.
* Beats of two codewords never interleave.
* Codewords are given to engines in turn, starting after the engine that took
  the last one and skipping engines whose two buffers are both taken. Where an
  engine's buffer is released in the cycle in which its turn comes, the
  codeword may go to that engine or to the next one with a free buffer.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted
asynchronously, each alone or both. Each resets the whole cluster: every
engine, the dispatch, the collector and both sides of both FIFOs. Each
domain's reset synchronizer is cleared at once by that domain's own pin. The
other domain's pin clears only its first two stages, and its last two stages
take that on the domain's own clock, so a pin reaches the other domain's
ports only at that domain's clock edges.

Codewords inside the cluster are lost, and a packet being sent on the output
stream ends without its ``out_tlast``. A packet partly taken is lost too, and
the first beat taken after the reset starts a packet, so after either reset
the source must start again with the first beat of a packet. A codeword is
returned only when both its status word and its whole packet, with
``out_tlast``, have been taken. At a reset the receiver drops a status word
or packet whose other half it has not taken, and the controller sends again
every codeword that was not returned.

The handshake outputs fall as follows, counting the rising edges of a clock
after the pin falls (in silicon the first edge may not resolve the pin, and
the handshake then falls one edge later):

==================== ======================================== ========================================
pin falls            ``in_tready`` (``core_clk``)             ``out_tvalid``, ``status_valid``
                                                              (``fabric_clk``)
==================== ======================================== ========================================
``core_rst_n``       at once, with the pin                    at the second edge
``fabric_rst_n``     at the second edge                       at once, with the pin
==================== ======================================== ========================================

A domain leaves reset at the fourth rising edge of its clock after both pins
are high. Until that edge its handshake outputs stay low and it takes no
transfer, and the cycle after it may carry a beat. The reset reaches engine
``e`` through ``e + 1`` further register stages on ``core_clk``, and the
write sides of both FIFOs through eight. No load word reaches an engine
before its reset has ended.

A reset pulse lasts at least 10 ns, and at least four cycles of
``fabric_clk`` where that clock runs below 400 MHz. From the synchronizers as
built, with ``core_clk`` at 1.0 ns and ``fabric_clk`` at 1.25 ns:

* ``fabric_rst_n`` alone: the core domain is in reset at most 3 ns after the
  pin falls, the FIFOs' write sides eight cycles later, and their pointers
  are cleared at the next edge, at most 12 ns after the pin falls. The read
  sides leave reset at the fourth ``fabric_clk`` edge after the pin rises and
  first sample the write pointers at the fifth, at least 5 ns after it rises.
  A pulse over 7 ns keeps both sides in reset together, so the read side
  samples cleared write pointers.
* ``core_rst_n`` alone: the fabric domain is in reset at most three
  ``fabric_clk`` cycles after the pin falls, and the read sides' pointers are
  cleared one cycle later (5 ns), before the write sides' pointers can move
  (at least 12 ns after the pin rises). The write pointers are cleared at
  most 9 ns after the pin falls, and the read sides first sample them at
  least 5 ns after it rises, so a pulse over 4 ns suffices. With a slower
  ``fabric_clk`` the read sides need four of its cycles to clear.

In test mode (``test_mode`` high) the synchronizers are bypassed, and each
domain takes the AND of both pins straight. Either pin then still resets the
whole cluster, but without a clock edge, and the ports may open at the first
edge after the release.

Scan and test
-------------

======================= ===== ========================================================
port                    width meaning
======================= ===== ========================================================
``scan_en``             1     shift enable
``test_mode``           1     test mode: reset synchronizers bypassed
``scan_in``             9     chain inputs
``scan_out``            9     chain outputs
======================= ===== ========================================================

Chain ``k`` (0 to 7) runs west to east: through the dispatch's and channel
0's registers, chain ``k`` of engine 0, channel 1's registers, engine 1, and so
on to engine 7 and the collector's core-domain registers. Chain 8 holds the
fabric-domain registers. In the RTL the engines' scan ports are already
chained, engine 0 first, but no register is stitched, so ``scan_out`` is 0.
In the layout every ``scan_out`` leaves through an AND gate with
``test_mode``, so it is 0 whenever ``test_mode`` is low.

Engine ports
------------

``bfd_engine`` sits on ``core_clk`` alone. Every input is registered at the
engine's edge and every output comes from a register.

======================= ===== ===== ========================================================
port                    dir   width meaning
======================= ===== ===== ========================================================
``core_clk``            in    1     clock
``rst_n``               in    1     synchronous reset, active low
``ld_valid``            in    1     load word valid
``ld_first``            in    1     first word of a codeword or configuration
``ld_last``             in    1     last word
``ld_kind``             in    2     0 codeword, 1 configuration, 2 and 3 codeword of a malformed packet
``ld_data``             in    128   load word
``ld_tag``              in    16    tag, valid with ``ld_first`` of a codeword
``ld_free``             out   1     one-cycle pulse for every channel buffer released
``ld_idle``             out   1     no codeword is held and no decode is running
``rs_valid``            out   1     result word valid
``rs_last``             out   1     word 159 of a result
``rs_data``             out   128   result word
``rs_status``           out   32    status word, valid with every word of a result; bit 27
                                    is 0 in both revisions, and the cluster forms its bit 27
``rs_ready``            out   1     a finished result has not yet had its first grant
``rs_grant``            in    1     send one result word
``scan_en``             in    1     shift enable
``test_mode``           in    1     test mode
``scan_in``             in    8     chain inputs
``scan_out``            out   8     chain outputs, 0 until stitched
======================= ===== ===== ========================================================

Loading. The engine takes a load word in the first cycle after ``rst_n``
rises. A codeword is exactly 160 load words, ``ld_first`` on word 0 and
``ld_last`` on word 159. Word ``w`` holds twin pair ``w``, codeword bits
``128w`` to ``128w + 127``. The kind of the last word tells whether the packet
was malformed. Words may come with gaps. A codeword may only be sent when the
engine has a free buffer. After reset both buffers are free. The sender keeps
count: it starts at two, takes one at every ``ld_first`` of a codeword and
gives one back at every ``ld_free`` pulse.

A configuration is 2 to 82 load words. Words 0 and 1 are the low and high
halves of the register beat, and words ``2 + 2w`` and ``3 + 2w`` the halves of
table word ``w``. Configuration words may only be sent while ``ld_idle`` is
high and both buffers are free.

Results. Results are offered in the order their decodes finish. ``rs_ready``
rises when a result is ready and falls two cycles after the cycle in which
the first grant of that result is at the pin, unless a second result is
ready. Every cycle with
``rs_grant`` high makes the engine send the next word of the current result
exactly three cycles later (``rs_valid`` high). A result takes exactly 160
grants. ``rs_last`` marks the word of the 160th grant. ``rs_status`` holds the
result's status from its first word to its last. The buffer is released, with
an ``ld_free`` pulse, after the last word has been read.

Idle and busy. ``ld_idle`` is high when both buffers are free and no decode
or copy is running. Configuration words do not clear it.

Decode time. When both buffers are free and no decode or copy-out is running
before a codeword is loaded, ``rs_ready`` rises exactly ``D`` cycles after the
cycle in which that codeword's ``ld_last`` is at the pins:

================================================================== ========================
end of the decode                                                  ``D``
================================================================== ========================
zero syndrome, or a maximum iteration count of 0                   335
end of iteration ``i`` (from 0): revision A, the early stop off,   ``656 + 320i``
the limit, or convergence at column 319
revision B, convergence after column ``c`` of iteration ``i``      ``337 + 320i + c``
================================================================== ========================

A codeword loaded while the engine is busy starts its decode one cycle after
the previous decode has ended, at the earliest.

Latency at the cluster's ports. With the cluster otherwise idle, the first
rising edge of ``fabric_clk`` at which ``status_valid`` is high comes
``e + D + 32`` cycles of ``core_clk`` plus more than three and at most four
cycles of ``fabric_clk`` after the ``core_clk`` edge that takes the packet's
last beat, where ``e`` is the engine that decodes the codeword. With
``core_clk`` at 1.0 GHz and ``fabric_clk`` at 800 MHz, that is ``e + D`` ns
plus more than 35.75 and at most 37.0 ns. Of the ``core_clk`` cycles, ``e + 2``
bring the last load word to engine ``e``'s pins, ``D`` is the decode, and 30
take ``rs_ready`` to the collector, the grant back to the engine and the first
result word to the status FIFO's write. The write pointer then passes a
two-flop synchronizer and the FIFO's output register on ``fabric_clk``, and
the receiver's edge follows. Because the clocks are asynchronous, the figure
spreads over one whole ``fabric_clk`` period. In silicon a write pointer that
changes close to a ``fabric_clk`` edge may be taken one edge later. RTL
simulation of engines 0 to 7 with decode times of 335, 656, 976 and 10,256
cycles gave 35.751 to 37.000 ns in Verilator at 1,250 phases of
``fabric_clk`` 1 ps apart, and the same in Icarus at 14 of those phases.

Revision B at the ports
-----------------------

Revision B keeps every port, format, field position and ordering rule of
revision A. A testbench for revision A verifies revision B
with these changes, each given above where its rule stands:

=================================== =====================================================
what differs                        where the rule is given
=================================== =====================================================
a converged decode ends after the   `Decoding`_, and the decode time ``D`` in
first column that leaves the        `Engine ports`_
syndrome zero
bit 8 of the register beat turns    `Configuration packet`_
the early stop off
bit 27 of the cluster's status word `Output stream and status`_
marks a read refresh
=================================== =====================================================

Because the early stop changes only when a result is ready, every result
word and every status field but bit 27 equals revision A's for the same
codeword, configuration and seed. The order in which codewords leave the
cluster can differ, since results leave in the order the engines finish
them. A testbench should therefore match results by tag, as it must in
revision A too. Within one engine, results still leave in load order.
