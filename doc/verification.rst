Pinite-TEQ verification
=======================

The top-level testbench ``tb/pinite_teq_tb.sv`` drives ``pinite_teq`` at its
ports only. It plays the four lane receivers, the turbo decoder and the host,
and it compares every LLR word with the value that the reference model
``model/pinite_teq_model.py`` computes from ``doc/specification.rst``. The
model, the vectors and the testbench were written from the specification and
``doc/interface.rst`` alone.

Reference model
---------------

The model has two levels.

The datapath level is bit-exact. It computes, for one pass over one block, the
SIC equalizer, the combiner, the gain with its reciprocal table, the soft
demapper and the channel estimator with its energy and tap floors and the
variance gate. It also contains the soft mapper, the channel-state valid flags
of the two slots and the tap inheritance of a first pass.

The schedule level works at block granularity. It keeps the two slots with
their configuration copies, the turn order, the 263, 263 and 264 cycle
spacing, the 263-cycle fallback wait, the release at the copied iteration
count and the single ready block. Block readiness is computed from the lane
clock periods, the phases and the skews that the testbench uses. Because the
latency from a lane word to a pass decision is not fixed by the
specification, the generator runs the schedule twice, with 3 and with 45
cycles of latency, and stops with an error if the pass order, the
configuration copied into a slot or the mask taken by a block differs between
the two. Every register write that reaches a block is placed at least 80
cycles from the first-pass start or the block opening that it could race.

The generator also plays the channel. Each branch has random complex taps
(``TAPS`` of them), the phase drifts at a rate set per run, Gaussian noise is
added and the samples are rounded to 10 bits. The decoder stand-in returns,
for every pass that is not a block's last, ``sat_8(L + 64)`` toward the
transmitted bit for each LLR byte ``L``, so one wrong pass does not spread into
the next.

Vectors
-------

You regenerate every vector file with::

    python3 model/generate_vectors.py

Each run ``NAME`` has three files in ``tests/cases``, each starting with a
comment line that names the generator.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME_lanes.hex``
     - one line for each lane clock cycle, 96 bits, lane 3 leftmost; each lane
       has 24 bits with ``[21]`` valid, ``[20]`` marker and ``[19:0]`` data
   * - ``NAME_passes.hex``
     - the expected passes in order: a header word (``[31:28]`` = 0xA,
       ``[27:12]`` block, ``[11:6]`` core-reset segment, ``[3]`` last pass,
       ``[2:1]`` pass, ``[0]`` slot), a flags word (``[0]`` the pass must
       complete before the next core reset, ``[1]`` in the throughput window,
       ``[2]`` first pass), 256 LLR words, then 256 a priori words unless the
       pass is the block's last
   * - ``NAME_script.hex``
     - a 16-word header (periods in ps, lane phases, counts, watchdog,
       drain cycles, flags, lane start and reset release times), then five
       words for each action: trigger, operation and three arguments

A trigger is a lane 0 cycle number, a pass record number with bit 31 set, or
0xFFFFFFFF for the end of the run, after every pass has been seen and the
engine has stayed idle for the drain time. The operations are register
writes and reads with an expected value and mask, counter reads checked
against bounds, reset assertion and release, delays, lone a priori words, a
flood of dropped a priori words with a clearing write inside it, and the
throughput window.

Testbench
---------

The clocks are generated on absolute times, so their periods in ps do not
drift: ``clk_core`` 13.333 ns, ``reg_clk`` 20.0 ns and the lanes at the period
of the run. Lane ``N`` starts at its own phase and plays its column of the
lane file, one word each rising edge, and keeps playing while its reset is
asserted.

The LLR checker takes the next expected pass at every ``llr_first``. It
compares ``llr_block``, ``llr_pass`` and ``llr_last_pass`` with the header and
every ``llr_data`` word with the model, and it fails a pass that is shorter
or longer than 256 words, a word outside a pass and any pass after the
expected list has run out. One cycle after the last LLR of a pass that is not
the block's last, the decoder stand-in sends that pass's 256 a priori words
with ``apr_first`` on the first and ``apr_block`` set to the slot.

When ``core_rst_n`` asserts, the checker drops the pass in progress and the a
priori stream, fails every pass of the segment that the model requires to be
complete by then, and moves to the first pass after the reset. ``llr_valid``
must stay low during the reset.

The host performs each register access with the four-phase handshake. It
fails ``reg_ack`` while ``reg_rst_n`` is low, an acknowledge rising more than
four register cycles into a core reset, and nonzero ``reg_rdata`` after a
write. An access in flight when ``reg_rst_n`` asserts is dropped by the host.

At the end of every run the testbench reads ``BLOCKS_DONE``,
``PASSES_DONE``, ``FALLBACK_PASSES``, ``DESKEW_ERRORS``, ``FRAMING_ERRORS``
and ``RING_OVERFLOWS`` and compares them with the model since the last core
reset (or clearing write). It compares ``APR_ERRORS`` with the lone a priori
words that it sent outside a core reset, ``BLOCK_PERIOD`` with the distance
of the last two first passes seen at ``llr_first``, and ``STATUS``. Each
``LANE_N`` must show no overflow and a high-water fill of at most 5 (the
bound derived in the specification). A run passes when its last line is
``BENCH PASS``. Every run has a watchdog.

Building and running
--------------------

The testbench is built by the ``bench`` check of ``signoff`` from
``design.json``::

    signoff run signoff/pinite_teq.toml --only design,bench

To run one case by hand, build with Verilator from the project root, with the
package first, every ``rtl/*.sv``, the two SRAM models of the PDK and the
testbench (``--binary --timing --timescale 1ns/1ps``), and run the binary
with ``+test=NAME``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - What it checks
   * - ``+test=qpsk``
     - QPSK, 3 iterations, 8 blocks, skews 0, 7, 15 and 24
     - every LLR of every pass, the start-up order with its fallback pass, the
       counters and ``BLOCK_PERIOD`` at the end
   * - ``+test=qam16``
     - 16-QAM, 3 iterations, noise scale 100, 8 blocks, skew up to 30
     - every LLR including the level bits, the soft mapper for 16-QAM
   * - ``+test=workload``
     - 16-QAM, 14 blocks, every clock at its SDC period, lanes at 41.658 ns
       (+200 ppm), 32 words of skew
     - every LLR, then prints ``BLOCK_PERIOD``, ``RING_MIN_SPARE``, each
       lane's high-water fill and overflow count, and fails on any overflow;
       this run gives the activity for power
   * - ``+test=workload_slow``
     - QPSK, 14 blocks, lanes at 41.675 ns (-200 ppm), 32 words of skew
     - the same as ``workload``
   * - ``+test=throughput``
     - QPSK, 20 blocks, lanes 2% above 24 MHz
     - every LLR, ``FIGURE block_cycles N`` with ``N`` the largest distance
       from the first LLR of pass ``p`` to that of pass ``p + 3`` over the
       backlogged window (from the fourth first pass to the last first pass),
       fails above 790, and checks that ``WAIT_CYCLES`` and
       ``FALLBACK_PASSES`` do not change over the window
   * - ``+test=resets``
     - QPSK, 16 blocks
     - a core reset alone of 125 ns mid-block, with a write held through it
       that is performed afterwards and the other registers back at their
       reset values; each lane reset alone of 125 ns while two complete blocks
       iterate (they finish with correct LLRs and the filling block is
       discarded); a register reset alone of 60 ns cutting an access in
       flight; after each reset a register access, an a priori word and a
       lane word in the first cycle
   * - ``+test=reset_sweep``
     - QPSK, 42 blocks, random configuration at the start
     - eight lane resets alone, then four core resets alone and four of all
       resets together, each at its minimum length and released at eight
       phases 10.4 ns apart across two lane words, so a release falls in every
       core cycle and every lane cycle of a pointer transfer; traffic resumes
       after each and no phantom word shows in the LLRs or the counters
   * - ``+test=registers``
     - QPSK, 10 blocks with a long stop
     - reset values, iterations written as 0, 1, 4 and 7 and read back as 2 or
       3, field widths, writes to read-only and unmapped addresses, a write
       during a pass that reaches only the next block, ``PASSES_DONE`` and
       ``BLOCKS_DONE`` read while they count, a clearing write of
       ``APR_ERRORS`` inside a flood of dropped words, and every counter
       cleared by a write
   * - ``+test=stop``
     - QPSK, 17 blocks
     - DR-1: the lanes stop mid-stream and every block's last pass comes out;
       two blocks in a row without a lane 0 marker are discarded (two deskew
       errors, then one framing error); a block of zero samples with markers
       and no a priori (energy floor) and one with strong a priori (tap floor),
       after which the output recovers within two blocks
   * - ``+test=config``
     - QPSK and 16-QAM, 18 blocks
     - DR-3: modulation, iterations, noise scale and variance limit changed
       while two blocks are in flight, each keeping its own copy; the branch
       enable changed while blocks fill and iterate, each keeping the mask it
       opened with; iterations changed from 3 to 2 in traffic and a core
       reset between passes, with ``llr_pass`` and ``llr_last_pass`` checked on
       every word
   * - ``+test=lanes``
     - QPSK, 18 blocks
     - DR-7: lane 2 falls silent, two blocks end in deskew errors, its branch
       is disabled and the output resumes on three branches with no stale
       block; then only branch 0 is enabled, lane 0 falls silent and the host
       enables branch 1 alone, after which the output resumes
   * - ``+test=phase``
     - QPSK, 2 iterations, 14 blocks, phase ramp of 0.41 rad a block
     - DR-4: LLR signs stay right across the ramp (the generator requires at
       most 5% wrong bits in every last pass after block 0), and iterations
       written as 4 and 1 run as 3 and 2

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
   * - DR-1
     - ``stop``
   * - DR-2
     - ``throughput``, ``workload``, ``workload_slow``
   * - DR-3
     - ``config``
   * - DR-4
     - ``phase``, ``registers``
   * - DR-5
     - not covered here: ``TAPS`` = 4 can only be tried by trial synthesis,
       and the vectors are generated for the package's ``TAPS``
   * - DR-6
     - not covered here: the scan shift is tested by a separate simulation
   * - DR-7
     - ``lanes``
   * - DR-8
     - ``resets``, ``reset_sweep``

Choices the testbench makes
---------------------------

Where the specification leaves a choice, the testbench takes the following
reading.

- A lone a priori word (without ``apr_first``, after a complete stream) is
  dropped and counted in ``APR_ERRORS``, except when it is sampled in the
  first two core cycles after ``core_rst_n`` rises, because the two-flop reset
  synchronizer still holds the core in reset then.
- A block discarded by a lane reset is counted neither as a deskew nor as a
  framing error.
- Bits of a register outside its fields are not compared.
- ``FLOOR_ENERGY`` is never 0 in the vectors, because the reciprocal of an
  energy below 32 is not defined.

Results on the RTL
------------------

The twelve runs take about 10 s together under ``signoff run --only
design,bench`` (each run 0.4 to 0.9 s). On the RTL as it stands every run
fails on the two misses below, which stay open. Apart from them the RTL
agrees with the model in every run: every pass arrives in the predicted
order with the right slot, pass and last-pass qualifiers, every LLR of
sub-blocks 0 to 6 matches, the counters, ``STATUS`` and ``BLOCK_PERIOD``
match, the throughput run prints ``FIGURE block_cycles 790``, and the
workloads show no overflow (high-water fill 1, ``RING_MIN_SPARE`` 302).

.. list-table::
   :header-rows: 1

   * - Miss
     - Runs
     - First failure
   * - A priori words delivered in the last cycles before the next pass of
       their slot starts are dropped and counted in ``APR_ERRORS``, although
       every stream ends 6 cycles before that start (about 24 words of every
       stream)
     - all
     - ``qpsk``: ``APR_ERRORS`` reads 379 at the end, expected 0
   * - LLRs of sub-block 7 (symbols 224 to 255) differ from the model in every
       pass that uses a fitted tap of that sub-block or the soft symbols of its
       last words, which is consistent with stale soft symbols where the words
       were dropped
     - all
     - ``qpsk`` record 2 (block 1, pass 0), symbol 224: expected
       ``00b8005f``, got ``00be005c``
