Pinite-TEQ specification
========================

Pinite-TEQ is the quad-diversity turbo demodulator of the troposcatter modem.
Four lane receivers on the west edge deliver 20-bit samples with a block
marker, each on its own recovered clock. The block aligns the four branches on
the marker, runs two or three soft-interference-cancellation (SIC) passes over
every 256-symbol block in step with the turbo decoder on the east edge, and
sends extrinsic LLRs east. It is one flat level, top module ``pinite_teq``, on
sky130hd at 75 MHz.

Each branch fits ``TAPS`` complex channel taps. ``TAPS`` may be 2 to 4 and is
set to 2 in ``rtl/pinite_teq_pkg.sv``, because that count came nearest the
planned size at the first synthesis (``runs/cell_count.rst``). Throughput
does not depend on it.

This document defines the behaviour exactly enough for the reference model,
the RTL and the testbench to be written from it independently. The ports and
registers are listed in ``doc/interface.rst``.

Data flow
---------

Each lane word passes through these units in turn:

1. The lane elastic buffer, an 8-entry asynchronous FIFO, moves the word from
   ``laneN_clk`` into ``clk_core``.
2. The ring writer of branch N writes the sample into the branch's ring of
   1,024 symbols and reports the ring address of every marker.
3. The block assembler groups one marker from every enabled branch into a
   block, checks the skew and the marker spacing, and hands complete blocks to
   the pass engine.
4. The pass engine runs passes of 256 symbols, one symbol a cycle, over two
   block slots. For every symbol the four branch units equalize and weight the
   sample, and the combiner and soft demapper produce the extrinsic LLRs.
5. The decoder returns a priori LLRs for the pass, and the soft mapper turns
   them into soft symbols for the next pass over that block.

Units
-----

Every unit runs on ``clk_core`` except where the table names another clock.
A unit that exists once for each branch or lane is marked "per branch" or "per
lane".

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - lane elastic buffer, per lane
     - ``laneN_clk`` (write side), ``clk_core`` (read side)
     - 8-entry asynchronous FIFO of 21-bit words (sample and marker) with 4-bit
       Gray write and read pointers, each crossing in a two-flop synchronizer
   * - ring writer, per branch
     - ``clk_core``
     - writes each word at ``wp_b``, waits for a free cycle on the macro, and
       reports the ring address of each marker
   * - block buffer, per branch
     - ``clk_core``
     - the branch's ring of 1,024 symbols in two 512x32 macros
   * - block assembler
     - ``clk_core``
     - latches the branch mask, groups markers into blocks, checks skew and
       marker spacing, holds the ready block and counts deskew, framing and
       ring overflow errors
   * - pass engine
     - ``clk_core``
     - keeps the two block slots with their configuration copies, chooses each
       pass, drives the block-buffer, soft-symbol and channel-state read
       addresses and frames ``llr_*``
   * - branch unit, per branch
     - ``clk_core``
     - SIC equalizer (interference, subtraction and weighting by the
       conjugate main tap) and channel estimator (correlation, fit, floors and
       tap writes)
   * - gain unit
     - ``clk_core``
     - forms ``P[j]`` and its reciprocal at the start of each sub-block
   * - combiner
     - ``clk_core``
     - four-way sum ``z[n]``
   * - soft demapper
     - ``clk_core``
     - ``u[n]`` and the four LLR bytes
   * - soft mapper
     - ``clk_core``
     - turns a priori words into soft symbols and writes them to the
       soft-symbol macro
   * - register port
     - ``reg_clk``
     - four-phase handshake, with the request and acknowledge crossing in
       two-flop synchronizers
   * - register file
     - ``clk_core``
     - configuration, status and counters
   * - clock muxes
     - ``laneN_clk`` or ``reg_clk``, and ``clk_core``
     - one in front of each lane domain and the register domain, selecting
       ``clk_core`` while ``test_mode`` is 1
   * - clock gates
     - the clock that they gate
     - ``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper, open
       while ``test_mode`` is 1
   * - reset synchronizers
     - the domain that they release
     - two flops, asserted asynchronously and released on the domain's clock,
       passing the reset port straight through while ``test_mode`` is 1

The core reset has a reset synchronizer in the core and one in each lane
domain. Each lane reset has one in its lane domain and one in the core.
``reg_rst_n`` has one in the register domain, and a second one there, which
the core reset asserts too, clears the register port's synchronizer of the
core acknowledge and marks the access under way as cut.

Memories
--------

The block contains ten macros, all clocked by ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Contents
     - Address
     - Port 0
     - Port 1
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 8
     - the four rings, one macro for the even and one for the odd ring
       addresses of each branch, one sample a word
     - ``a[9:1]``
     - pass reads and ring writes
     - tied off
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 1
     - soft symbols, ``{v[7:0], s.Q[11:0], s.I[11:0]}``
     - ``{slot, n}``
     - writes from the soft mapper
     - pass reads
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - channel state, one rotated tap a word, I in ``[15:0]`` and Q in
       ``[31:16]``
     - ``{slot, branch, sub_block, tap}``
     - writes from the estimators
     - pass reads

A ring macro uses port 0 alone because a pass reads each macro every other
cycle, which leaves every other cycle for the ring writer. Port 0 has its data
pins on the macro's south edge in R0, so the buffer block can turn pairs of
rows to face one pin channel (see `Floorplan`_).

The soft mapper writes only a slot that is not running a pass after its first,
so a write never meets a read of the same word. In the channel-state macro a
pass reads the taps of sub-block ``j`` before the estimator can write the new
fit of that sub-block, and a first pass reads the other slot while it writes
its own.

The channel-state address has 1 + 2 + 3 + 2 bits, and at ``TAPS`` = 4 the map
uses 2 x 4 x 8 x 4 = 256 words, which is the whole macro. A separate phase
word for each sub-block would need 320 words and a tap field of three bits, so
the estimator stores the taps already rotated by the sub-block phase. At
``TAPS`` = 2 the map uses 128 words.

The kit provides these macros with a typical Liberty view only
(``TT_1p8V_25C``). Timing at ``ss_100C_1v60`` and ``ff_n40C_1v95`` uses that
view with a 10% derate, so every figure that rests on a macro (its setup, its
read delay and the paths through edges 1 and 2 of the pass pipeline) is an
estimate.

Number formats
--------------

All arithmetic is two's complement. A right shift ``>>>`` is arithmetic and
rounds toward minus infinity. ``sat_N(x)`` clamps ``x`` to the range of an
N-bit signed number. Complex values have an I and a Q part of the same width.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Symbol
     - Format
     - Scale
   * - received sample
     - ``r``
     - 10-bit signed I and Q
     - sample units (I in ``laneN_data[19:10]``, Q in ``[9:0]``)
   * - soft-symbol mean
     - ``s``
     - 12-bit signed I and Q
     - 1024 is 1.0; QPSK points are at 724, 16-QAM levels at 324 and 972
   * - soft-symbol variance
     - ``v``
     - 8-bit unsigned
     - 255 is 1.0
   * - channel tap
     - ``h[k]``
     - 16-bit signed I and Q
     - sample units with 4 fraction bits, so ``r = (h * s) >>> 14`` for a
       single tap
   * - equalized sample
     - ``y``
     - 16-bit signed I and Q
     - sample units with 4 fraction bits
   * - combined sum
     - ``z``
     - 20-bit signed I and Q
     -
   * - normalized symbol estimate
     - ``u``
     - 16-bit signed I and Q
     - 1024 is 1.0
   * - LLR
     - ``L``
     - 8-bit signed
     - positive means bit value 0

Complex products are formed as usual:
``h * s = (hI sI - hQ sQ) + j (hI sQ + hQ sI)`` and
``conj(h) * y = (hI yI + hQ yQ) + j (hI yQ - hQ yI)``.

Reciprocal
~~~~~~~~~~

The estimator and the combiner divide by a per-sub-block energy through one
reciprocal table. For an unsigned ``X`` of at least 32, let ``e`` be the
position of the leading one (``2^e <= X < 2^(e+1)``) and ``m = X >> (e - 5)``,
which lies in 32 to 63. The reciprocal is the pair ``(R, e)`` with
``R = floor((2^18 / m + 1) / 2)``, the rounded value of ``2^17 / m``, which
lies in 2081 to 4096. Then ``1 / X`` is close to ``R * 2^-(e + 12)``.

Pass datapath
-------------

A pass reads the 256 symbols ``r_b[n]`` of a block from every branch ``b`` in
the block's branch mask, in the order ``n = 0 .. 255``. The symbols lie at
ring addresses ``start_b + n`` (modulo 1,024), where ``start_b`` is the
branch's marker address. The soft symbols ``s[n]`` and variances ``v[n]`` are
those that the soft mapper wrote for the block's slot after the previous pass.
In a block's first pass the soft-symbol macro is not read, and every ``s[n]``
and ``v[n]`` is taken as zero. Every ``s[n]`` with ``n < 0`` is zero.

The taps ``h_b[j][k]`` used for sub-block ``j = n >> 5`` are defined under
`Channel state`_.

SIC equalizer
~~~~~~~~~~~~~

For every branch and symbol the interference of the earlier symbols is
removed::

    int_b[n] = sum over k = 1 .. TAPS-1 of  h_b[j][k] * s[n-k]     (full precision)
    y_b[n]   = sat_16( (r_b[n] << 4) - (int_b[n] >>> 10) )          (I and Q apart)

Combiner
~~~~~~~~

The weighted samples of the branches in the mask ``M`` are summed::

    z[n] = sat_20( (sum over b in M of conj(h_b[j][0]) * y_b[n]) >>> 12 )

Gain and demapper
~~~~~~~~~~~~~~~~~

The gain of sub-block ``j`` comes from the main taps of that sub-block::

    P[j] = sum over b in M of (h_b[j][0].I^2 + h_b[j][0].Q^2)

``P[j]`` below 1,024 is taken as 1,024. With ``(R, e)`` the reciprocal of
``P[j]``::

    u[n] = sat_16( (z[n] * R) >>> (e - 10) )                          (I and Q apart)

The demapper uses the slot's modulation and noise scale ``NS`` (8-bit
unsigned). For QPSK, with ``x`` standing for ``u.I`` and then ``u.Q``::

    L0(x) = sat_8( (x * NS) >>> 10 )

For 16-QAM each component also carries the inner or outer level bit::

    L1(x) = sat_8( ((648 - |x|) * NS) >>> 10 )

The four LLR bytes of a symbol are ``llr_data[7:0] = L0(u.I)``,
``[15:8] = L1(u.I)``, ``[23:16] = L0(u.Q)`` and ``[31:24] = L1(u.Q)``. In QPSK
bytes ``[15:8]`` and ``[31:24]`` are zero. The bit mapping is Gray: bit 0 of a
component is 0 for a positive level, bit 1 is 0 for the inner level (324).

Channel estimator
~~~~~~~~~~~~~~~~~

In every pass after the first, each branch in the mask fits its taps for every
sub-block ``j`` from the samples and the soft symbols of that sub-block. A
symbol takes part when its variance is at most ``VAR_LIMIT``
(``used[n] = v[n] <= VAR_LIMIT``)::

    c_b[j][k] = sum over n in j with used[n] of r_b[n] * conj(s[n-k])     (exact)
    E[j]      = sum over n in j with used[n] of (s[n].I^2 + s[n].Q^2)       (exact)

The fit is rejected when ``E[j] < FLOOR_ENERGY << 12``, and always when
``E[j] < 32``, where the reciprocal is not defined. Otherwise, with
``(R, e)`` the reciprocal of ``E[j]``::

    h'_b[j][k] = sat_16( (c_b[j][k] * R) >>> (e - 2) )                  (I and Q apart)

and the fit is also rejected when ``|h'_b[j][0].I| + |h'_b[j][0].Q|`` is below
``FLOOR_TAP``. A rejected fit stores the slot's initial taps for that
sub-block instead, so a block without signal never leaves zero taps behind and
the next block starts again from the configured channel. The stored taps are
already rotated by the sub-block's phase, because the correlation with the
soft symbols contains it.

In a block's first pass the soft symbols are zero, so nothing is fitted. The
estimator stores, for every sub-block, exactly the taps that the equalizer used
in that sub-block. In every pass only the branches in the block's mask write
the channel state.

Channel state
~~~~~~~~~~~~~

The channel-state macro holds one tap per word at address
``{slot, branch, sub_block, tap}`` (1 + 2 + 3 + 2 bits), with I in bits
``[15:0]`` and Q in ``[31:16]``. Each slot has a valid flag per branch,
cleared by the core reset. When a first pass is decided in slot X, the flags
of X are written once, set for the branches in the block's mask and clear for
the others. This is equivalent to clearing them at the start of the pass and
setting them at its end, because their only reader is a later first pass in
the other slot, and a pass never starts before the one ahead of it has ended.
The flags of a released slot keep their value.

The taps used for branch ``b`` and sub-block ``j`` are:

- in a pass after the first: the taps stored in the block's own slot by the
  previous pass over that block;
- in a first pass: the taps of the other slot, if its flag for ``b`` is set,
  otherwise the slot's initial taps (``INIT_TAP_k`` as copied at the first
  pass).

Soft mapper
~~~~~~~~~~~

The soft mapper turns each a priori word into a soft symbol, using the
modulation copied for the slot that ``apr_block`` names. With ``A0``, ``A1``
the bytes of a component (I in ``apr_data[7:0]`` and ``[15:8]``, Q in
``[23:16]`` and ``[31:24]``) and ``t(A) = clamp(16 * A, -1023, 1023)``::

    QPSK:    s = (t(A0) * 724) >>> 10
    16-QAM:  s = (t(A0) * (648 - ((324 * t(A1)) >>> 10))) >>> 10
    v       = max(0, 255 - ((s.I^2 + s.Q^2) >>> 12))

The word written to the soft-symbol macro at ``{slot, n}`` is
``{v[7:0], s.Q[11:0], s.I[11:0]}`` (v in bits ``[31:24]``).

The variance is exact for QPSK only. For 16-QAM it reads about 204 for a
confident inner point, so a ``VAR_LIMIT`` below that leaves such symbols out
of the fit.

Pass pipeline
-------------

A pass starts in the cycle in which the address of symbol 0 is loaded into the
registers that drive the block-buffer macro pins (edge 0). One symbol enters
every cycle, and the LLR of symbol ``n`` is in ``llr_data`` at edge
``n + 8``, so the pass latency is 8 core cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work before it
   * - 0
     - macro address and control
     - pass engine address, ring-writer arbitration
   * - 1
     - macro input latch
     - wire to the macro
   * - 2
     - read data register
     - macro read, valid about 0.6 ns after the falling edge
   * - 3
     - ``y_b[n]``
     - subtract the interference registered at edge 2
   * - 4
     - the four weighting products of each branch
     - one multiplier level
   * - 5
     - ``z[n]``
     - branch sums, transport, four-way sum, saturation
   * - 6
     - ``u[n]``
     - multiply by the reciprocal, shift, saturation
   * - 7
     - the LLR bytes
     - multiply by the noise scale, slicing, saturation
   * - 8
     - ``llr_data`` and its qualifiers
     - transport to the east edge

The soft symbols, taps and gains are read and computed ahead of the samples,
so they add nothing to this count.

Pass schedule
-------------

The engine keeps two block slots, 0 and 1. Each holds at most one block, with
its own copy of the configuration (modulation, iterations, noise scale,
variance limit, floors, initial taps), its branch mask and start addresses,
and its count of passes done.

Passes alternate between the slots. The slot whose turn it is next is the one
that the last pass did not use (slot 0 after reset). Consecutive pass starts
are at least 263, 263 and 264 cycles apart in a repeating pattern counted from
the core reset, so a fully loaded engine completes one block every 790
cycles. The position in the pattern advances by one with every pass started,
whatever the waits between passes.

When a pass may start (the earliest start cycle, or any later cycle while it
waits), the engine chooses:

1. If the turn slot holds a block, it runs that block's next pass.
2. If the turn slot is free and a block is ready, it moves the block into the
   turn slot, copies the configuration into the slot and runs the first pass.
3. If the turn slot is free and no block is ready, it waits. Once it has
   waited 263 cycles and the other slot holds a block, it runs that block's
   next pass instead (a fallback pass). With both slots free it waits without
   a limit.

A fallback pass therefore starts exactly 263 cycles after its earliest start.
A block that is ready in the cycle of that decision takes the turn slot
instead, because rule 2 comes first. ``WAIT_CYCLES`` counts every cycle in which a pass may
start and none is chosen, also while both slots are free, so it counts from
the first ``clk_core`` edge after the core leaves reset.

A block is released when its count of passes done is at least the iterations
copied at its first pass. Iterations are 2 or 3, so every block is fitted at
least once.

The engine decides each pass 34 cycles ahead of its start, on edge -34 of the
pass pipeline, so that the taps and gains of sub-block 0 can be read in time.
On that edge a first pass takes the ready block, its configuration copy and
the channel-state flags of its slot, and the events of ``FALLBACK_PASSES``,
``WAIT_CYCLES`` and ``BLOCK_PERIOD`` are registered. A register write that
the core stores on edge -34 or later therefore reaches only the next block.
``PASSES_DONE`` and ``BLOCKS_DONE`` count, and a released slot becomes free,
on edge 263, which loads the last LLR word of the pass. The lead is the same
for every pass, so it shows at the ports only as a constant delay.

In steady traffic the passes run ``k p1, k-1 p3, k p2, k+1 p1, k p3, ...``.
The first block after a reset runs ``p1`` and then, after the fallback wait,
``p2``, because the next block is still filling.

LLR output
~~~~~~~~~~

During a pass ``llr_valid`` is high for 256 consecutive cycles.
``llr_first`` is high with symbol 0 of every pass, and ``llr_block`` (slot),
``llr_pass`` (0 for the first pass, then 1 and 2) and ``llr_last_pass`` are
valid with every word. Between passes every ``llr_*`` output is 0.

A priori input
~~~~~~~~~~~~~~

The decoder returns 256 a priori words for each pass that is not the block's
last, in order, starting with ``apr_first``. The slot is taken from
``apr_block`` in the cycle of ``apr_first``, and later words of the stream go
to the same slot at symbols 1 to 255. ``apr_first`` and ``apr_block`` count
only together with ``apr_valid``. A word is written unless its slot is
running a pass after its first (from the start of that pass until its last
soft symbol has been read), or it lies
beyond symbol 255, or no ``apr_first`` has been seen since the core reset.
Dropped words are counted in ``APR_ERRORS``, and a dropped word still takes
its symbol index. Words for a free slot, or for a slot in its first pass, are
written, which is harmless because the next pass of that slot reads only the
words of its own block.

The soft mapper registers the port, then takes the slot, the symbol index and
the drop decision in the next cycle, from the state of the slot in that
cycle, and writes the macro after that. Counted in the edges of the later
pass, a word is dropped when the port register samples it on edge -1 to 253.
The slot is marked on edge -1 and cleared on edge 254, one edge after the
macro latches the read of symbol 255.

The decoder must deliver the whole stream for a pass, in order, before the
next pass of that slot starts, which is at least 263 cycles after the pass
ends, and its last word must be sampled on edge -2 of that pass or earlier.
A word then always reaches the soft-symbol macro before the pass reads its
symbol, because the soft mapper writes it 5 cycles after the port and the
pass reads a soft symbol 3 cycles ahead of its sample.

Lanes, rings and blocks
-----------------------

Lane elastic buffer
~~~~~~~~~~~~~~~~~~~

The lane inputs are sampled on the rising ``laneN_clk``. A word with
``laneN_valid`` high is written into the buffer, or dropped and counted as an
overflow when the buffer holds 8 words. The core reads the buffer whenever it
is not empty and the ring writer can take the word. The write and read
pointers are 4-bit Gray counts, each crossing in a two-flop synchronizer. The
high-water mark is the largest fill seen by the core side.

Each overflow flips a toggle in the lane domain, and the toggle crosses into
the core in a two-flop synchronizer, where every change counts one overflow.
Overflows while ``clk_core`` is stopped therefore show as at most one.

Ring writer
~~~~~~~~~~~

Each branch keeps a 10-bit write pointer ``wp_b``, cleared by the core reset
only. Every word is written at ``wp_b``, which then advances by one. The ring
address ``a`` lies in the even macro for ``a[0] = 0`` and the odd one for
``a[0] = 1``, at word ``a[9:1]``. A pass reads each macro every other cycle,
and a write waits until its macro is not being read, which is at most one
cycle. The ring writer holds the waiting word in one register and reports
every written word, with its address and marker bit, to the block assembler
one cycle later. The assembler registers each report once more before it acts
on it, so it handles every word two cycles after its ring write, on all
branches alike. A cycle named in `Block assembler`_ is the cycle in which the
assembler handles the word, and the blocks that are held in that cycle are
the ones that a write is measured against.

Block assembler
~~~~~~~~~~~~~~~

The requested branch mask is the register ``BRANCH_ENABLE``, and the applied
mask is the one that the assembler last used. Both reset to all four
branches. A block's mask is fixed when the block opens and stays with it until
release, so a later change never alters a block that is filling or iterating.

Each branch counts the words written on it since its last marker, and the
count stops once it passes 256, so a spacing above 256, as after a missing
marker, is a framing error too. A marker is symbol 0 of its branch, and the
word written ``n`` words after it is symbol ``n``. Marker spacings below are
this count, not a difference of ring addresses.

While the requested mask is empty no block opens. Otherwise a block opens
at a marker on any branch in the applied or the requested mask,
when no block is open. The block's mask and the applied mask then become the
requested mask. The branch of that marker is the first branch ``f``, and if
several such branches write a marker in the same cycle, the lowest of them is
``f``. The words of ``f`` time the window even when ``f`` is in the applied
mask only and not in the block's mask.

The markers of the other branches in the mask must arrive no later than the
symbol that ``f`` writes 32 symbols after its marker (its 33rd word). A marker
written in the same cycle as that symbol is on time, and the window closes
with it. ``STATUS[7]`` is high from the opening marker until then. If a marker
is missing when the window closes, the block is discarded and counted as a
deskew error. While ``f`` writes no words the window stays open, and a reset
of lane ``f`` discards the open block. At the lane ports, a marker sampled
more than the crossing spread of 30.3 ns before the edge on which the lane of
``f`` samples its symbol 32 is on time, one sampled more than one ``clk_core``
period plus that spread (43.6 ns) after that edge is late, and in between the
outcome is free. The spread adds up what can differ between two lanes from the
``laneN_clk`` port to the cycle in which the assembler handles the word: 3.0
ns of lane clock insertion, 13.333 ns from a Gray pointer's launch flop to its
first synchronizer flop, 0.6 ns of ``clk_core`` skew and one ``clk_core``
period that a ring write can wait.

A marker on any branch whose previous marker lies a distance other than 256
symbols back is counted as a framing error. So is a second marker on a branch
that has already delivered its marker to the open block, whatever its
spacing. This happens when ``f`` stalls while that branch goes on. A second
marker written in the same cycle as the symbol of ``f`` that closes the
window counts too, and the block is then discarded instead of closing. A
framing error discards the open block if that branch is in its mask, and every
filling block that has not completed on that branch.
``FRAMING_ERRORS`` counts every such marker, up to four in one cycle. The
first marker on a branch after a reset of that lane or of the core has no
previous marker and is not checked.

A marker that ends a window, causes an error or belongs to a block discarded
in the same cycle can open the next block in that cycle. Markers that
complete a block closing on time in that cycle belong to it and open nothing.

After its window a block fills until every branch in its mask has written its
symbol 255, and it is then ready. This includes a branch that writes its
symbol 255 while the window is still open, or in the cycle in which it
closes, which it can do while ``f`` stalls.

The assembler tracks up to four filling blocks in a table, each in the lowest
entry that is free at the start of the cycle in which the window closes. A
branch has at most one block that it has not completed, and the branches of
the closing block have none, so at most three entries are taken when a
window closes and the table never fills. If a closing block found all four
entries taken, it would be dropped and counted as a ring overflow, and the
blocks in the table would keep their entries and start addresses.

A block whose lane stops in mid-block without a reset is not ready while
that lane stays silent. It waits until a framing error or a reset of that
lane discards it, while later blocks whose mask leaves that lane out go
through. If the lane resumes, the block completes and becomes ready as usual.
Meanwhile the other branches of its mask go on writing their rings, and
1,024 words after its marker a branch overwrites the block's symbol 0 on that
branch.

Every write on a branch is therefore compared with the start address on that
branch of the open block, once the branch has delivered its marker to it, and
of every filling block whose mask contains the branch. A match marks the
block as overwritten. Writes are compared up to the cycle before the one in
which the block becomes ready. A marked block that becomes ready and is kept
goes on to the engine with its damaged samples and counts one ring overflow.
A marked block that is dropped or discarded instead of being kept is counted
only as that drop or discard. A marked block that is kept and later dropped
counts one ring overflow for each.

A reset of lane ``N`` discards the open block if ``N`` is in its mask or is its
``f``, and every filling block that has not completed on branch ``N``, once,
in the first core cycle of the synchronized lane reset. Blocks
discarded by a lane reset are counted neither as deskew nor as framing
errors.

The engine holds one ready block. If another becomes ready first, the older is
dropped and counted as a ring overflow. If several blocks become ready in the
same cycle, the one in the lowest table entry is kept, and each other counts
as a ring overflow.

For the held blocks, ring overflow and ``RING_MIN_SPARE`` are measured at
every write, against the oldest held block that contains the branch. That
block is the one in the older slot, then the one in the younger slot, then
the ready block. For a write at ring address ``a`` the distance is
``(start_b - a) mod 1,024``. A distance of 0 is counted as a ring overflow,
and ``RING_MIN_SPARE`` keeps the smallest distance seen. Writes on a branch
that no held block contains are not measured for ``RING_MIN_SPARE``. The
write itself goes ahead, so the oldest block then finishes with damaged
samples.

``RING_OVERFLOWS`` adds up all the ring overflows of this section, each
counted once, also when several fall in one cycle.

Throughput and occupancy
------------------------

At three iterations a block takes three passes, and three consecutive pass
starts are 263 + 263 + 264 = 790 cycles apart. A fully loaded engine therefore
releases one block every 790 cycles, which is 24.3 Msym/s at 75 MHz.

A lane delivers a block of 256 symbols in 799.8 core cycles at +200 ppm
(24.0048 MHz) and in 800.2 core cycles at -200 ppm (23.9952 MHz). In normal
traffic the lanes set the block rate, and the turn slot waits about 10 cycles
a block for the next block to become ready.

Ring occupancy
~~~~~~~~~~~~~~

A block that becomes ready while both slots are busy waits at most two pass
intervals (about 527 cycles) for its first pass. Its second and third passes
start two and four intervals after the first (about 1,053 cycles), and the
block is released when the third pass ends, about one interval later. The
block is therefore released at most about 527 + 1,053 + 263 = 1,840 cycles
after it became ready.

When the block became ready, its earliest branch had written up to 256 + 32 =
288 symbols past its marker. At 0.32 symbols a core cycle that branch writes
about 590 more before the release, about 880 in all, which leaves about 140
of the 1,024 ring addresses spare. ``RING_MIN_SPARE`` records the smallest
spare seen.

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

A word becomes visible to the core at most three core cycles after its write
and is read within two more, because a ring write waits at most one cycle. The
new read pointer reaches the lane side within three lane cycles. The lane side
therefore counts a word as present for at most about 190 ns, less than five
lane cycles, so it never sees more than five of the eight entries in use at
24 MHz +/- 200 ppm.

Throughput measurement
~~~~~~~~~~~~~~~~~~~~~~

Because the lanes are slower than the engine, the 790-cycle figure can be
measured only with the lanes running fast. With the lane clocks 2% above
24 MHz a block arrives every 784.3 core cycles, 5.7 fewer than the engine
needs. From the second block after reset a block is then waiting at every
first-pass slot, and the pass starts follow the 263, 263, 264 pattern without
a wait, so every interval from pass ``p`` to pass ``p + 3`` is 790 cycles. The
wait of a ready block grows by about 6 cycles a block. Over a run of about 20
blocks it stays far below the 784 cycles after which the next ready block
would displace it, so no block is dropped. The run and the figure that it
prints are described in ``doc/verification.rst``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup and hold uncertainty
     - Contents
   * - ``clk_core``
     - 13.333 ns
     - 0.40 and 0.05 ns
     - all but the items below, and all ten macros
   * - ``lane0_clk`` to ``lane3_clk``
     - 41.658 ns
     - 1.25 and 0.05 ns
     - input registers and write side of the lane's elastic buffer
   * - ``reg_clk``
     - 20.000 ns
     - 0.60 and 0.05 ns
     - register port handshake side
   * - ``clk_core`` in ``shift``
     - 40.000 ns
     - 1.20 and 0.05 ns
     - every flop

The clocks are asynchronous to each other. Each domain has an active-low reset
port, asserted asynchronously and released through a two-flop reset
synchronizer of that domain. The reset of lane domain N is ``core_rst_n`` and
``laneN_rst_n`` combined (low when either is low) in front of that lane's
synchronizer. In the core, each lane reset passes through a two-flop
synchronizer on both edges, so the branch logic that it clears sees it assert
and release on ``clk_core`` edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Meanwhile
     - Minimum length
   * - ``core_rst_n``
     - the core domain, through a synchronizer in each lane domain the write
       side of every elastic buffer, and through one in the register domain
       the register port's synchronizer of the core acknowledge
     - lane words are dropped, register requests are not acknowledged, a
       priori words are dropped
     - 125 ns
   * - ``laneN_rst_n``
     - lane N's input registers and write side, and through a synchronizer the
       read side of its buffer and branch N's marker state
     - the other branches go on; blocks already ready or in a slot finish
       normally with their stored samples; the blocks that branch N has not
       completed when the reset asserts are discarded
     - 125 ns
   * - ``reg_rst_n``
     - the register port's handshake side
     - the core finishes an access that it has begun and then sees the
       request low
     - 60 ns

Each minimum length is three periods of the slowest clock that the reset must
reach. The core reset and each lane reset reach a lane domain, so they need
3 x 41.658 ns, which is 125 ns. The register reset reaches only
``reg_clk`` and needs 3 x 20 ns.

Core reset
~~~~~~~~~~

The core reset empties both slots and the ready block, clears the ring write
pointers, the marker state of every branch and the channel-state valid flags,
and returns every register to its reset value. No pass runs, so every
``llr_*`` output is 0. In each lane domain the core reset is synchronized and
holds the write side of the elastic buffer clear, so the lane's words are
dropped. A priori words are dropped too. In the register domain the core reset
clears only the synchronizer of the core acknowledge, and requests wait for
the core. An access under way is kept until the core has performed it again
after the release (see the register handshake in ``doc/interface.rst``).
After the release every branch counts as unaligned until its first marker.

The core leaves reset on the second ``clk_core`` edge after ``core_rst_n``
rises. An a priori word sampled on either of these two edges is dropped and
not counted in ``APR_ERRORS``, and its ``apr_first`` does not count as seen.

The core reset asserts asynchronously on both sides of every elastic buffer,
so it works while ``clk_core`` is stopped. When it is released with
``clk_core`` still stopped, each lane side leaves reset on its own clock and
accepts 8 words, which fill the buffer, and drops the rest as overflows. The
core side stays in reset until ``clk_core`` runs again. It then sees the
words that were accepted (a high-water fill of 8 if the lane sent 8 or more),
and the overflows of that time show as at most one.

Lane reset
~~~~~~~~~~

A lane reset stops lane N from writing and, through the synchronizer in the
core, clears the read side of its elastic buffer and the marker state of
branch N. It also clears the ring writer's holding register and its word
reports, including the copy in the block assembler, so a word in flight to the
ring or to the assembler is lost. The ring write pointer ``wp_b`` and the
stored samples are kept, so blocks that are already ready or in a slot finish
with their passes. Only the blocks that branch N has not completed when the
reset asserts are discarded (see `Block assembler`_), without a count. The
other branches, the register port and the decoder links go on.

While the lane stays in reset, branch N delivers no marker. A block that
includes it and opens meanwhile waits for that marker and ends as a deskew
error if none arrives in its window. You can keep the output going by
clearing branch N in ``BRANCH_ENABLE``. The new mask takes effect at the next
marker on any branch of the old or the new mask. Lane N leaves reset on the
second ``laneN_clk`` edge after ``laneN_rst_n`` and ``core_rst_n`` are both
high, and a word sampled on either of those two edges is dropped. After the
release branch N is unaligned until its next marker.

Register reset
~~~~~~~~~~~~~~

The register reset holds ``reg_ack`` low and ignores requests. The core side
finishes an access that it has already begun, then sees the request low and
returns to idle. Configuration and counters are in the core domain and keep
their values. A write that was under way when the register reset asserted may
or may not have been performed, so read the register back if it matters.

Modes and scan
~~~~~~~~~~~~~~

In mode ``func``, ``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both
are 1, a clock mux in front of each lane domain and the register domain
selects ``clk_core``, every clock gate is open, and every reset synchronizer
passes its reset port straight through. The tester holds every reset port high
in ``shift``.

There are two timed modes, ``func`` and ``shift``, and the SDC files and the
sign-off modes use these names. Capture, with ``test_mode`` at 1 and
``scan_en`` at 0, runs on the same ``clk_core`` pin through the same clock
muxes and is not a separately timed mode.

Every flop is on one of 16 scan chains of near-equal length, from
``scan_in[i]`` to ``scan_out[i]``. The chains follow these rules:

- Where a chain passes from one clock tree to another (the core tree, a lane
  tree or the register tree), a lockup latch ``sky130_fd_sc_hd__dlxtn`` is
  placed between the two flops.
- No chain ends on the first stage of a synchronizer, which keeps the
  scan-out wire off that flop's output.
- The flops of a reset synchronizer are on the chains like any other.
  Because the synchronizer passes its port straight through in ``shift``,
  shifting a 0 through them clears nothing.

Clock trees
~~~~~~~~~~~

The ``clk_core`` tree starts at the south pin and reaches every core-domain
register and every macro clock pin in use, about 8,200 flops. Its insertion delay
must lie between 3.2 and 3.5 ns at ``ss_100C_1v60``, with a delay padded at
the root if the natural tree is shorter, and its skew must be at most 0.6 ns,
both measured at every register and macro clock pin. The port budgets count
from the mean clock arrival at the port registers, and this matches the
decoder's register clock only while the two trees are balanced.

The top of the tree is placed by ``flow/scripts/clock_trunk.tcl`` before the
tree builder runs, because a builder's H-tree over the whole 3.5 by 2.2 mm
core gives seven or eight levels of ``clkbuf_16`` at about 0.4 ns each. The
free ``clk_core`` registers are split into regions of about 150 sinks on
their placed locations, and each region gets a ``clkbuf_16`` tap at its
median location. With regions of about 300 the builder needed four levels
below a tap, with up to 0.55 ns of slew at ``ss_100C_1v60``, and those taps
set the late end of the tree. Three root buffers beside the south pin share the chains of
``clkbuf_16`` that run to the taps, with a repeater every 1,600 um at most,
kept clear of the SRAMs. Each chain's drive buffer sits 90 um north of the
pin and up to 100 um toward its target, so that no hop starts in the rows at
the die edge: with the drive buffers at the pin, global routing planned the
first hops along the edge on met5, and detailed routing put 15 of them on met1
and met2 for up to 1,073 um, which made those chains slower or faster than
the estimate by up to 0.3 ns.

Each branch clock gate drives about 1,100 registers, which took the tree
builder five levels below the gate. The registers of each branch are
therefore split into regions of about 150, and each region gets its own
copy of the gate cell at its median location, on the same enable and test
inputs, driven by a chain of its own. Each SRAM clock pin and clock-mux test
input gets a chain of its own from a side root on the port. The tree builder
then builds only the trees below the taps and gate copies, with leaf clusters
of at most 12 sinks within 50 um.

The side-root chains end in a ``clkbuf_16`` landing buffer and a tap beside
the pin, and their delay cells sit on the short net between the two. A hop
into a delay cell, whose gate area (0.213 um2) is a quarter of a
``clkbuf_16``'s (0.852 um2), needs many antenna diodes. On the rebuild of
release 1.0 one such 1,570 um hop took 22 diodes, its rerouted guide ran
1,270 um on met1, and it reached 1.27 ns of slew. The side-root repeater
span is 1,200 um. It is derived from the routed hops of that rebuild, where a
``clkbuf_16`` driving a met3 and met4 hop gave 0.30 ns of slew at 1,000 um
and 0.35 to 0.47 ns at 1,500 um at ``ss_100C_1v60``, and a 1,563 um hop with
526 um on met2 gave 0.63 ns. Scaling the wire's share of that slew with the
square of the length, a 1,200 um hop with a third of its length on met2 is
estimated at 0.45 ns, under the 0.5 ns that the 1.0 ns limit leaves after
the flow's 50% slew margin. The register taps keep the 1,600 um span, and their delay
cells are placed at the start of the chain, beside its drive buffer, so that
each of their hops also ends in a ``clkbuf_16``.

After the builder, every register clock pin still over 0.12 ns of slew at
``ss_100C_1v60`` gets a ``clkbuf_16`` leaf of its own for at most 8 pins
within 60 um, which holds every clock pin under the 150 ps clock-pin slew
limit with margin. Early taps and chains are then delayed as a whole, every
group of sinks that arrives more than 0.28 ns before the late end of the tree
gets delay cells ahead of its leaf buffer toward the middle of that window
(``flow/scripts/clock_balance.tcl``), and the root is padded only while the
placed mean is below 3.40 ns. The tree is judged on the routed database before
the post-route ECO, extracted with the kit's maximum RC rules at
``ss_100C_1v60`` and minimum RC at ``ff_n40C_1v95``
(``make clock-report-pre-eco``).

The post-route ECO (``flow/scripts/eco.tcl``) times the routed database on that
extraction. It first brings every early group of ``clk_core`` registers up to
0.52 ns of late arrival below the latest register, by stepping the delay cell
above the group along a ladder of clock delay cells or by adding one. It then
holds each SRAM clock pin inside the registers' late arrival range as it
stands after that trim, by stepping the delay cells of the pin's own chain or
by adding one ahead of the cell that drives the pin. Each report session of
the ECO counts the SRAM clock pins outside the registers' range, and a round
that leaves one is followed by another.

Each lane clock drives a small tree in the lane strip with insertion delay at
most 3.0 ns and skew at most 0.5 ns, which the lane receivers' budget assumes.
The register clock tree has no insertion or skew target of its own.

Each of the eight Gray pointer buses must have a bit-to-bit skew of at most
3.0 ns at both the slow and the fast corner, measured from the clock pin of
each launch flop to the D pin of the matching first synchronizer flop. The
launch flops and the first-stage flops of each bus are therefore placed
together in the lane strip.

Timing budgets
--------------

Setup and hold must close in both modes at ``ss_100C_1v60`` and
``ff_n40C_1v95``, with a 5% derate, early and late, on cells and nets and 10%
on the macros. The budgets below are for ``ss_100C_1v60``.

Pipeline stage
~~~~~~~~~~~~~~

A register-to-register stage on ``clk_core`` is budgeted as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - clock period
     - 13.333
   * - setup uncertainty
     - -0.40
   * - skew between launch and capture clock pins, at most
     - -0.60
   * - available to the derated path
     - 12.33
   * - the same before the 5% late derate (divide by 1.05)
     - 11.75
   * - clock-to-output and setup of ``sky130_fd_sc_hd__dfxtp_1``, about
     - -0.95
   * - logic and wire, worst skew
     - 10.8

The 0.6 ns is the skew limit of the whole tree. Between the neighbouring
flops of one pipeline stage the skew is much smaller, and at zero skew the
stage has 11.4 ns of logic and wire. The RTL's stage budget of about 11.5 ns
therefore assumes that the two flops of a full stage sit close together on
the tree. A 16-by-12 multiplier with its final adder is estimated at about
9 ns there, so a stage holds at most one multiplier.

Macro read
~~~~~~~~~~

The read data of a macro is valid about 0.6 ns after the falling clock edge
(0.38 to 0.53 ns in the typical view, before the 10% derate). The read data
register captures it at the next rising edge, 6.667 ns after the falling edge.
Less the read delay, 0.40 ns of uncertainty, up to 0.6 ns of skew and about
0.3 ns of setup, about 5 ns is left for the wire from the macro's data pins to
the register, which is placed beside the macro. This budget rests on the
typical-only macro view and is an estimate.

Ports
~~~~~

Every input port is driven by ``sky130_fd_sc_hd__buf_2`` and every output port
drives 20 fF. Port delays count from the mean clock arrival at the port
registers. The last column is what the SDC leaves inside the block for the
longest path from the port to its first register, or from the last register
to the port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay, min and max
     - Output delay, min and max
     - Left inside the block
   * - ``laneN_valid``, ``laneN_data``, ``laneN_marker``
     - ``func``
     - rising ``laneN_clk``
     - 2.0 and 18.0 ns
     -
     - 41.658 - 18.0 - 1.25 = 22.4 ns
   * - ``llr_*``
     - ``func``
     - ``clk_core``
     -
     - 0.0 and 6.0 ns
     - 13.333 - 6.0 - 0.40 = 6.93 ns
   * - ``apr_*``
     - ``func``
     - ``clk_core``
     - 0.0 and 6.7 ns
     -
     - 13.333 - 6.7 - 0.40 = 6.23 ns
   * - ``reg_*`` data and control
     - ``func``
     - ``reg_clk``
     - 0.0 and 8.0 ns
     - 0.0 and 8.0 ns
     - 20.0 - 8.0 - 0.60 = 11.4 ns
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - ``clk_core``
     - 0.0 and 10.0 ns
     - 0.0 and 10.0 ns
     - 40.0 - 10.0 - 1.20 = 28.8 ns

The east budgets of 6.93 and 6.23 ns are the tight ones, so the ``llr_*``
output registers and the ``apr_*`` input registers are placed at the east
edge.

Every clock-domain crossing and every asynchronous input (the reset ports)
is bounded by ``set_max_delay -ignore_clock_latency`` of at most 13.333 ns
together with ``set_false_path -hold``. ``test_mode`` is static and is set by
case analysis in each mode.

Floorplan
---------

The block is one flat level with the lanes on the west edge, the decoder links
on the east edge and the register port on the north edge, so the data flows
from west to east. The measured sizes of every region are in
``doc/floorplan.rst``. This section states how they are derived.

Core size
~~~~~~~~~

The core is sized from the synthesized netlist at 46% utilization, counted as
standard-cell area plus macro area over core area, with the core 1.6 times as
long east-west as north-south. For a netlist of cell area ``A_cells``::

    A_core = (A_cells + A_macros) / 0.46
    height = sqrt(A_core / 1.6)
    width  = 1.6 * height

The ten macros take 9 x 683.10 x 416.54 + 479.78 x 397.50 um2, which is
2.752 mm2. The netlist at RTL freeze has 811,907 um2 of cells, so the core is
3,520.84 x 2,203.20 um (45.94%) and the die, with a margin of about 10 um for
the pins, is 3,541.08 x 2,224.96 um (7,878,761 um2). This outline is fixed from
RTL freeze on: ``flow/config.mk`` gives the two die figures, and
``flow/scripts/floorplan.tcl`` takes them as they are, so that an allowed late
RTL change cannot move the outline. Utilization then follows the netlist, and
``make check-floorplan`` reports it.

Size estimate
~~~~~~~~~~~~~

The first estimate of 38,000 cells assumed about 310 cells for each real
multiplier. On sky130hd a registered 16 x 12 multiplier takes 756 cells, and
the first synthesis at ``TAPS`` = 2, the smallest tap count, gave 130,816
cells (126,570 without buffers and tie cells) with Booth-encoded multipliers,
as ``runs/synthesis_settings.rst`` records. The corrected estimate is
therefore 131,000 cells at ``TAPS`` = 2, and the size ceiling is twice that,
262,000 cells. No function was cut or added for the correction.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Position
     - Contents
   * - lane strip
     - west edge, 150 um wide
     - the four lane domains, the core-side synchronizers and the launch and
       first-stage flops of every Gray bus, each lane level with its branch's
       pin channel
   * - buffer block
     - east of the lane strip, two macro columns with a 60 um gap
     - row N holds the two ring macros of branch N, branch 0 northmost
   * - branch column
     - east of the buffer block, about 700 um wide
     - the branch unit of each branch, level with its own row
   * - centre-east
     - middle third of the height, up to the east edge
     - pass engine, combiner and soft demapper, with the ``llr_*`` and
       ``apr_*`` pins at the east edge
   * - north-east and south-east
     - clear of every edge that has used pins
     - soft-symbol macro in the north-east, channel-state macro in the
       south-east
   * - register port
     - north edge, east half
     - register port, register file and counters

In the buffer block rows 0 and 2 are placed in R0, with their port 0 pins
facing south, and rows 1 and 3 in MX, facing north. Rows 0 and 1 therefore
share one pin channel of about 170 um, and so do rows 2 and 3, while rows 0
and 3 are flush with the north and south core edges. The block is
2 x 683.10 + 60 = 1,426 um wide, and its four rows and two channels take
4 x 416.54 + 2 x 170 = 2,006 um of height, which fits the planned 2,090 um
core and leaves about 80 um between the unused port 1 edges of rows 1 and 2.

Macros stand at least 60 um apart wherever their pins face each other, and
soft placement blockages keep standard cells out of the mouths of the pin
channels.

The soft-symbol macro faces its read port south, toward the pass engine, so
its write pins are on its north and west edges. Soft placement blockages keep
standard cells out of the strip between the macro and the north core edge and
out of an 80 um channel along its west side. Placed freely, the soft mapper's
squaring registers sat in that strip, its squaring stage ran round the
macro's west side with routes 1.9 to 2.5 times their Manhattan length, and
functional setup was left with 10 ps once routed. With the blockages only the
registered write crosses to the macro's pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - ``laneN_*``
     - west, lane 0 northmost, each lane level with its branch
   * - ``llr_*`` and ``apr_*``
     - east, middle
   * - ``reg_*``
     - north, east half
   * - ``clk_core`` and ``core_rst_n``
     - south, centre
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south

Power and routing
~~~~~~~~~~~~~~~~~

The power grid uses the met1 rails of the standard-cell rows, vertical met4
straps and horizontal met5 straps. Over every macro met5 straps are connected
to the macro's met4 ``vccd1`` and ``vssd1`` pins on the core supply nets.
Signals route on met1 to met5.

Static IR drop must be at most 3% on each rail. The analysis counts each SRAM
at 3 mW more than its Liberty power.

Spare cells
~~~~~~~~~~~

Spare cells are placed for metal-only ECOs. ``flow/scripts/spare_cells.tcl``
adds them at the end of the global placement hook, after the scan chains are
stitched and before the clock tree, and detailed placement legalizes them with
the rest. Each cluster sits in one row and contains this mix:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``inv``
     - ``sky130_fd_sc_hd__inv_1``
     - 2
   * - ``nand2``
     - ``sky130_fd_sc_hd__nand2_1``
     - 2
   * - ``nor2``
     - ``sky130_fd_sc_hd__nor2_1``
     - 2
   * - ``aoi21``
     - ``sky130_fd_sc_hd__a21oi_1``
     - 1
   * - ``oai21``
     - ``sky130_fd_sc_hd__o21ai_1``
     - 1
   * - ``xor2``
     - ``sky130_fd_sc_hd__xor2_1``
     - 1
   * - ``mux2``
     - ``sky130_fd_sc_hd__mux2_1``
     - 1
   * - ``flop``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - 1
   * - ``tie``
     - ``sky130_fd_sc_hd__conb_1``
     - 1

A spare is named ``spare_<cluster>_<kind>_<n>``. The ``LO`` output of the
cluster's tie cell drives every spare input in the cluster (net
``spare_<cluster>_low``), and every spare output is left open. The flop
therefore has its clock and data low and is held cleared by its low
``RESET_B``. Every spare except the flop is marked dont_touch, because the
resizer must not size or remove it. The flop stays free because the clock
tree builder stops on a dont_touch register (ODB-0370). Note that odb refuses
to connect, disconnect or destroy the pins of a dont_touch instance, so an ECO
clears the flag on the spares that it uses first.

A spare must reach its loads without a repeater. The reach is taken at the
slow corner (ss, 1.60 V, 100 C) as the wire length at which a spare, with the
0.5 ns input transition that the flow's 50% slew margin leaves on every net,
drives a wire and three ``nand2_1`` inputs at its far end to the 1.0 ns
maximum transition. The wire uses the platform's RC per micron (met2 0.893 ohm
and 0.136 fF, met3 0.157 ohm and 0.215 fF), as a ladder of 20 segments in
OpenSTA. Lengths are rounded down to 5 um.

.. list-table::
   :header-rows: 1

   * - Spare
     - Reach on met2
     - Reach on met3
   * - ``nand2_1``
     - 405 um
     - 255 um
   * - ``inv_1``
     - 545 um
     - 345 um

The weakest case, ``nand2_1`` on met3, sets the reach at 250 um. Every logic
cell must lie within 250 um (Manhattan distance, cell centre to cluster centre)
of a cluster.

The clusters stand on a staggered grid of pitch ``P`` centred on the core, at
the points ``(i P, j P)`` with ``i + j`` even. No point of that grid is more
than ``P`` from a cluster, with half the clusters of a square grid of the same
pitch. Inside the boxes of the register file with its error counters and of
the soft mapper (5th to 95th percentile of their cells on each axis) the points
with ``i + j`` odd are added as well, which doubles the density there. A grid
point is dropped where its cluster would leave the core or touch a macro with
its 10 um halo or a placement blockage. The grid therefore misses the lane
strip and the pin channels of the buffer block, so clusters are then added, one
at a time, at the nearest clear site to the point farthest from any cluster,
until every logic cell and every point of a 20 um grid over the standard-cell
area is within 215 um. The grid points stand in for the buffers that the
resizer adds after this stage, in soft blockages and beside the macros as
well. With the logic cells alone, a repair buffer in the gap between two ring
macros was left 412 um from the nearest cluster on the placed database.

At 1% of the logic, the spares come to about 120 clusters of 12 cells. The
core without the macros, their halos and the blockages is about 4.5 mm2, and
the grid takes one cluster per ``2 P^2`` of it. A pitch of 165 um therefore
gives 86 grid clusters, with those of the dense boxes, and leaves the rest for
the gaps. The 215 um fill distance leaves 35 um of the reach for the detour
of an ECO route. The figures below come from ``make check-floorplan`` on the
placed database of run ``r11``, a clean build of the committed flow, where the
logic counts every standard cell except tap, tie, diode, fill and spare cells.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - logic cells on the placed database
     - 144,322
   * - clusters (grid and gaps)
     - 137 (86 and 51)
   * - spare cells
     - 1,644 (1.14% of the logic)
   * - farthest logic cell from a cluster on the placed database
     - 216 um

``make check-floorplan`` holds the placed design to the spare count (1% of
the logic cells within 0.2%), the mix and ties of every cluster, dont_touch on
every spare except the flops, and the 250 um reach.
