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
flood of dropped a priori words with a clearing write inside it, the
throughput window, a burst of non-marker words on one lane at a period of its
own, stopping and restarting ``clk_core``, and a read of ``LANE_N`` with a
smallest overflow count and an exact high-water fill.

Testbench
---------

The clocks are generated on absolute times, so their periods in ps do not
drift: ``clk_core`` 13.333 ns, ``reg_clk`` 20.0 ns and the lanes at the period
of the run. Lane ``N`` starts at its own phase and plays its column of the
lane file, one word each rising edge, and keeps playing while its reset is
asserted. A stopped ``clk_core`` stays low from its next falling edge and
restarts at a rising edge of the same schedule. During a burst a lane clock
runs at the burst period and the lane sends valid words without a marker.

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
must stay low during the reset. At every ``clk_core`` edge at which
``llr_valid`` is low, between passes and during a core reset, every other
``llr_*`` output must be 0.

The host performs each register access with the four-phase handshake. In the
cycle in which it sees ``reg_ack`` high it drops ``reg_req`` and inverts
``reg_write``, ``reg_addr`` and ``reg_wdata`` at the same time, which the
handshake allows, and it raises the next queued request in the first
``reg_clk`` cycle after ``reg_ack`` falls. It fails ``reg_ack`` while
``reg_rst_n`` is low, ``reg_ack`` rising while ``core_rst_n`` is low, and
nonzero ``reg_rdata`` after a write. An access in flight when ``reg_rst_n`` asserts is dropped by the host.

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
   * - ``+test=assembler``
     - QPSK at skews 0, 7, 15 and 24 in three segments separated by core
       resets (stimulus from ``tb/assembler_vectors.py``)
     - the three assembler cases of the specification: a second marker on a
       branch of the open block at a spacing of 256 while ``f`` stalls, stalls
       of ``f`` for a whole block while the other lanes go on, and a lane that
       stops in mid-block and resumes over its overwritten block; each
       segment checks its counters before the next reset
   * - ``+test=qam16``
     - 16-QAM, 3 iterations, noise scale 100, 8 blocks, skew up to 30
     - every LLR including the level bits, the soft mapper for 16-QAM
   * - ``+test=workload``
     - 16-QAM, 14 blocks, every clock at its SDC period, lanes at 41.658 ns
       (+200 ppm), lane 3's marker 31.1 lane periods after lane 0's (32
       words of skew)
     - every LLR, then prints ``BLOCK_PERIOD``, ``RING_MIN_SPARE``, each
       lane's high-water fill and overflow count, and fails on any overflow;
       this run gives the activity for power
   * - ``+test=workload_slow``
     - QPSK, 14 blocks, lanes at 41.675 ns (-200 ppm), lane 3's marker 31.1
       lane periods after lane 0's (32 words of skew)
     - the same as ``workload``
   * - ``+test=throughput``
     - QPSK, 20 blocks, lanes 2% above 24 MHz
     - every LLR, ``FIGURE block_cycles N`` with ``N`` the largest distance
       from the first LLR of pass ``p`` to that of pass ``p + 3`` over the
       backlogged window (from the fourth first pass to the last first pass),
       fails above 790; every such distance must be exactly 790 and each
       distance between consecutive passes must follow the 263, 263, 264
       pattern counted from the first pass after the core reset; checks that
       ``WAIT_CYCLES`` and ``FALLBACK_PASSES`` do not change over the window
   * - ``+test=resets``
     - QPSK, 21 blocks
     - a core reset of 125 ns that falls 140 cycles after the first
       ``llr_first``, 5 ns after a rising ``clk_core`` edge, so that every
       ``llr_*`` output is checked at 0 on the first edge of the reset; a
       core reset alone of 125 ns mid-block, with a write held through it
       that is performed afterwards and the other registers back at their
       reset values; each lane reset alone of 125 ns while two complete blocks
       iterate (they finish with correct LLRs and the filling block is
       discarded); a register reset alone of 60 ns cutting an access in
       flight; after each reset a register access, an a priori word and a
       lane word in the first cycle; ``lane2_rst_n`` low from 200 ns before
       lane 0's marker for 60 lane periods, through the window, so the block
       ends as a deskew error (``DESKEW_ERRORS`` 1, then cleared by a write),
       and again from 200 ns before the next block's marker to 8 lane periods
       after it, so lane 2's marker (13 symbols behind lane 0's) joins the
       window and the block runs its passes (``DESKEW_ERRORS`` 0, and
       ``BLOCKS_DONE`` read in an idle gap); at the end a core reset asserted
       and released while ``clk_core`` is stopped, with lane 1 words before,
       during and after it, after which lane 1's buffer must show a
       high-water fill of exactly 8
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
       ``APR_ERRORS`` inside a flood of dropped words, every counter cleared
       by a write, and at the end 64 words on lane 2 at 10 ns, faster than
       the core drains them, which must count at least one overflow in
       ``LANE_2`` before a write clears it; after that a write to
       ``NOISE_SCALE`` and a read of it, each cut by a 125 ns core reset that
       falls 20.5 to 139.5 ns after the ``reg_clk`` edge on which ``reg_req``
       rose, in 1 ns steps (120 offsets each), with no ``reg_ack`` while
       ``core_rst_n`` is low, the write in effect after the reset, and the
       read returning the value written before the reset if ``reg_ack`` rose
       before it and 128 otherwise
   * - ``+test=stop``
     - QPSK, 31 blocks
     - DR-1: the lanes stop mid-stream and every block's last pass comes out;
       two blocks in a row without a lane 0 marker are discarded (two deskew
       errors, then one framing error); a block of zero samples with markers
       and no a priori (energy floor) and one with strong a priori (tap floor),
       after which the output recovers within two blocks; a block with weak
       a priori (5 toward each bit), whose sub-block energies lie between
       2^17 and 2^18; lane 0 losing the second half of a block, which its
       next marker discards as a framing error and which offsets branch 0's
       start addresses by 128; then lanes 3, 2 and 1 stop in mid-block one
       after another, the host drops each lost branch, and the later blocks
       go through on three, two and one branch while up to three blocks wait
       on their lost branches
   * - ``+test=config``
     - QPSK and 16-QAM, 22 blocks
     - DR-3: modulation, iterations, noise scale and variance limit changed
       while two blocks are in flight, each keeping its own copy; the branch
       enable changed while blocks fill and iterate, each keeping the mask it
       opened with; iterations changed from 3 to 2 in traffic and a core
       reset between passes, with ``llr_pass`` and ``llr_last_pass`` checked on
       every word; ``FLOOR_TAP`` written as 0 for one block of zero samples
       with strong a priori and back to 16 for the next, so the zero fit is
       kept in that block's slot alone and the next first pass inherits zero
       taps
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

Four shorter runs repeat single cases of ``resets`` and ``registers`` and
are not in the sign-off list: ``llr_reset`` (the core reset in the first
pass), ``lane_reset_join`` and ``lane_reset_window`` (the two lane 2 resets,
with every lane on one clock and lane 2's marker 20 lane periods after the
others) and ``ack_reset`` (the register accesses cut by a core reset). You
run them by hand with ``+test=NAME`` when you need one case alone.

After its own sweep, ``ack_reset`` plays a slow host in 108 further cases.
The host keeps ``reg_req`` high after ``reg_ack`` rises on a write to
``FIT_FLOOR``. A 125 ns core reset falls 1, 6 or 11 ns after one of the first
three ``clk_core`` edges that follow the rise, and the host drops ``reg_req``
after one of the first twelve ``reg_clk`` edges of the reset, then reads
``ID`` as soon as ``reg_ack`` falls. ``reg_ack`` must stay high until the
fourth ``reg_clk`` edge after the third ``clk_core`` edge of the release, the
earliest time at which the register side can have seen the repeated
acknowledge rise and fall. The read must return exactly 0x50544551,
``FIT_FLOOR`` must then hold the written value, and ``reg_ack`` must rise once
for each access. On the register port of ``f7de136`` the 72 cases that drop
``reg_req`` less than about 33 ns after the release fail, by a lost write or
by ``reg_ack`` falling before that bound.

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
- A register access that a core reset cuts while ``reg_req`` is high is in
  effect after the reset, also when ``reg_ack`` had already risen and the
  host drops ``reg_req`` during the reset. The register port keeps its
  request until the core acknowledges the repeated access, so ``reg_ack``
  stays high through the reset and the written value holds afterwards.
- Bits of a register outside its fields are not compared.
- ``FLOOR_ENERGY`` is never 0 in the vectors, because the reciprocal of an
  energy below 32 is not defined.
- A block whose lane stops in mid-block without a reset is never ready. It is
  counted in no counter and waits until a framing error or a reset of that
  lane discards it, while later blocks with a mask that leaves the lane out
  go through. The specification sets no limit on such waiting blocks, and the
  ``stop`` run keeps at most three waiting while a fourth fills.
- A core reset works without ``clk_core``, because it asserts asynchronously.
  When it is asserted and released while ``clk_core`` is stopped, the lane
  side accepts 8 words after its own release and drops the rest, so the core
  sees a fill of exactly 8 when its clock restarts. The overflow count of
  that case is not compared, because the overflow event crosses as a toggle
  and several overflows while ``clk_core`` is stopped are seen as at most
  one.
- A lane clock faster than ``clk_core`` is outside the lane's rated 24 MHz
  and is used only to fill a buffer while the core runs. The bench then
  expects at least one overflow in ``LANE_N`` and a high-water fill of at
  most 8, and compares no exact count.

Results on the RTL
------------------

The twelve runs take about 5 s of simulation together (each run 0.15 to
0.7 s), and every run passes on the RTL: every pass arrives in the predicted
order with the right slot, pass and last-pass qualifiers, every LLR matches,
the counters, ``STATUS`` and ``BLOCK_PERIOD`` match, the throughput run
prints ``FIGURE block_cycles 790`` over 46 intervals, and the workloads show
no overflow (high-water fill 1, ``RING_MIN_SPARE`` 302, ``BLOCK_PERIOD`` 800
at +200 ppm and at -200 ppm, bench on commit ``3e3e77a``).

Mutants
-------

The ``mutants`` check of ``signoff`` draws 30 mutants over all modules and 20
in control logic, and needs 26 and 14 of them caught. Run on the RTL of
``9f7875b`` (``signoff run signoff/pinite_teq.toml --only
design,bench,coverage,mutants``), the runs catch 28 of the 30, with two
of the first draw replaced as proved equivalent, and 19 of the 20. The
survivors are the channel-state macro's ``clk0`` inverted, the test input of
branch 2's clock gate stuck at 1 and ``!reg_ack`` stuck at 1 in the register
port's start condition, all three in the table below. The same run reaches
99.1% of the lines (1,118 of 1,128) and 97.4% of the branches (455 of 467).

The whole sign-off of run grid1 left six mutants alive, and a first function
run on ``78e3dee`` one more. The table gives what now answers each of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - clock mux of lane 3, test clock input (``clk_core`` at pin ``A1``)
       stuck at 1
     - caught by run ``registers +capture``. After the run every reset is
       asserted, ``test_mode`` is set to 1 and the resets are released, so
       the lane domains and the register port run on ``clk_core`` as in
       capture. Each lane then sends a marker and three words, and the host
       reads ``STATUS[3:0]`` (0xF) and a nonzero high-water fill without
       overflow in every ``LANE_N``. With the mutant built by hand,
       ``STATUS`` reads 0x87 and ``LANE_3`` shows no fill.
   * - channel-state macro, ``clk0`` inverted
     - stands on a proof. Port 0 then registers each write half a cycle late
       and performs it half a cycle early, which shows only if port 1 reads
       the same word within one cycle of the write.
       ``formal/channel_state_access.sby`` proves, for the pass engine alone
       with every input free after a reset, that no channel-state word is
       read in the cycle of its write, the cycle before or the cycle after
       (``abc pdr``, passes in about 90 s). The ``smtbmc`` engine with z3
       leaves the property undecided at an induction depth of 40, so only the
       ``abc pdr`` result is claimed. The same harness with a false property
       (no write ever) fails at step 82. ``make formal`` runs it.
   * - clock gate of branch 2, test input (``SCE``) stuck at 1
     - stands on reasoning alone and is still open. The gate then stays open,
       so branch 2 is clocked in the cycles in which its enable is low. The
       enable is low only while branch 2 has no pass, tap read or tap write
       to do, and the runs ``config``, ``lanes`` and ``stop``, which take
       branch 2 out of the mask and back, show no difference. No port shows
       the extra clocking, so no bench assertion on the ports can, and no
       proof of the branch unit was attempted. A checker bound into every
       ``sky130_fd_sc_hd__sdlclkp_4`` (a gated clock must not rise with its
       enable at 0 while the bench's ``test_mode`` is 0) caught the mutant
       in run ``qam16``, but sign-off's ``design`` check fails a bench that
       reaches inside the design (``bench/inside``), so it is not in the
       bench. The ``mutants`` check sets such a mutant aside when its
       analysis finishes, which it did not on this design.
   * - register port, ``!reg_ack`` stuck at 1 in the start condition
     - stands on bench assertions. The extra start needs a request that
       rises while ``reg_ack`` is still high, which the handshake forbids.
       The testbench asserts at every ``reg_clk`` edge that the host never
       does so, and that the block's side keeps the handshake (``reg_ack``
       rises only with a request, falls only after the request has fallen,
       and ``reg_rdata`` is zero while ``reg_ack`` is low). A host that raises
       the next request in the cycle after it drops the last one makes the
       first assertion fire in run ``registers``.
   * - register port, start stuck at 1 for the held write data
     - stands on a bench assertion. The held data then follows ``reg_wdata``
       in every cycle, which changes an access only if the host changes
       ``reg_wdata`` before ``reg_ack`` rises. The testbench asserts that
       ``reg_write``, ``reg_addr`` and ``reg_wdata`` stay unchanged from the
       request until ``reg_ack`` rises. A host that inverts ``reg_wdata`` in
       every cycle of the wait makes it fire in run ``registers``.
   * - block assembler, ``complete[1]`` stuck at 0 where a branch of the
       open block counts as finished (a mutant of ``78e3dee``)
     - caught by run ``assembler``. Three stalls of ``f`` in segment 1 end as
       lane 1 writes its symbol 255, and lane 1 runs 0.02 of a lane period
       behind lane 0, so branch 1 completes in the cycle in which the window
       closes. The mutant leaves branch 1 pending and the block waits.
   * - SIC equalizer of branch 0, positive clamp of ``y.I`` stuck at 0
     - caught by run ``assembler``. Its first segment rejects every fit
       (``FLOOR_TAP`` 0xFFFF) and sets ``INIT_TAP_1`` to 0x80007FFF, so every
       pass after the first subtracts a full-scale interference and ``y``
       saturates both ways. Branch 0 is the only branch of the first four
       blocks, so its clamp alone decides the LLRs, and the mutant fails at
       pass 2 of block 0.

Register crossing check
-----------------------

``formal/register_crossing.sby`` checks the handshake between the register
port and the register file under both resets. The harness
``formal/register_crossing.sv`` wires ``register_port``, ``register_file``
and the three reset synchronizers as ``pinite_teq`` does, with
``test_mode`` at 0 and every other input free. ``reg_clk`` and ``clk_core``
are free inputs of a multiclock model, held to the ratio of their periods:
every ``reg_clk`` period holds one or two ``clk_core`` edges and every two
periods hold three. ``reg_rst_n`` and ``core_rst_n`` are free, start
asserted and are held for their minimum lengths (three ``reg_clk`` edges,
nine ``clk_core`` and six ``reg_clk`` edges). It asserts that
``hold_write``, ``hold_address`` and ``hold_data`` do not change while the
core's synchronized request is high, and that the register file's
``read_data`` does not change while the register side's acknowledge
synchronizer is high or was high in the step before. It passes with
``abc pdr`` in about 10 s. On a register port that lets ``reg_ack`` fall
after a core reset before the core has acknowledged the repeated access, it
fails on the ``read_data`` assertion (``runs/rtl_resets_crossings.rst``).

``make formal`` runs this check and the channel-state check above, each in
its own folder under ``build/formal``, and fails unless both pass. CI runs
it.

The sign-off runs do not drive that case exactly, because their host drops
``reg_req`` as soon as it sees ``reg_ack``. The sweep at the end of
``registers`` drives the case next to it, a core reset that falls up to
19 ns after ``reg_ack`` rises, with the write in effect after the reset. The
slow-host cases of ``ack_reset`` drive the case itself.

Known weaknesses
----------------

Three block-assembler cases were first found by reading the RTL against the
specification. The run ``+test=assembler`` (generator
``tb/assembler_vectors.py``) now drives each of them, one in each segment
between core resets, and checks the outcome that the specification requires.
Before each core reset the testbench reads ``BLOCKS_DONE``, ``PASSES_DONE``,
``FALLBACK_PASSES``, ``DESKEW_ERRORS``, ``FRAMING_ERRORS`` and
``RING_OVERFLOWS`` and compares them with the model for that segment. The
last segment ends with the usual end-of-run checks. The run starts with six
blocks of QPSK traffic at skews 0, 7, 15 and 24 in place of the former
``+test=qpsk`` run, because the ``bench`` check of ``signoff`` takes at most
twelve runs. These blocks reject every fit and saturate the equalizer (see
`Mutants`_), so ordinary fits are left to the other runs.

.. list-table::
   :header-rows: 1

   * - Case (segment, step)
     - Stimulus
     - Required outcome
   * - a second marker on a branch of the open block at a spacing of exactly
       256 while ``f`` has stalled (0, ``step 601``)
     - lane 0 (``f``) writes 10 words of a block and is silent for the rest of
       it and all of the next; lanes 1 to 3 go on
     - lane 1's next marker is a framing error that discards the open block
       and opens the next one, which ends as a deskew error without lane 0;
       lane 0's next marker is a second framing error (``DESKEW_ERRORS`` 1,
       ``FRAMING_ERRORS`` 2), and the following blocks go through
   * - a block that closes while all four entries of the assembler's table
       hold filling blocks (1, ``step 602``)
     - twice, lane 0 stalls for 300 words after symbol 4 while the other lanes
       write the whole block and then wait 300 words before their next
       marker; after each of the two stalled blocks a lane stops in mid-block
       (lane 3, then lane 2) and the host drops its branch. Three blocks
       ahead of them stall lane 0 for 230 words, so that it writes its symbol
       32 as lane 1 writes its symbol 255 (lane 1 runs 0.02 of a lane period
       behind lane 0 in this run)
     - each stalled block is ready once lane 0 writes its symbol 255, because
       every other branch has already written its own, or writes it in the
       cycle in which the window closes; the two blocks cut in
       mid-block wait, and the three later blocks on branches 0 and 1 go
       through with correct LLRs, without any count
   * - a lane that stops in mid-block and resumes without a reset after the
       other branches have written over the block's start (2, ``step 603``)
     - lane 3 stops after symbol 127, the host drops branch 3, lanes 0 to 2
       write five more blocks (1,280 words, past the block's start in their
       rings), then lane 3 sends its remaining 128 words
     - the block completes and runs its passes, and ``RING_OVERFLOWS``
       counts it once; its LLR words are not compared (flag 3 of the pass
       record), since the ring no longer holds its samples, and it is the
       last block, so no later first pass inherits its taps

Results of ``+test=assembler`` (Verilator 5.046, direct build of the sources
in ``build/h1``):

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of ``cb636c1`` (frozen)
     - RTL of ``78e3dee`` (assembler repaired)
   * - a
     - fails: ``DESKEW_ERRORS`` reads 0 and ``FRAMING_ERRORS`` 1, because
       the second marker is ignored and the window stays open until lane 0
       returns
     - passes
   * - b
     - fails: neither stalled block comes out and the three later blocks
       are lost without a count (``BLOCKS_DONE`` 5 of 10)
     - passes
   * - c
     - fails: ``RING_OVERFLOWS`` reads 0 instead of 1
     - passes

Case b showed a further fault on ``cb636c1``. A branch that wrote its symbol
255 while the window was still open (because ``f`` had stalled) stayed
pending in the table entry that the block took when it closed, so the block
waited for that branch's next 256 words, or forever when the lane stopped at
the block end. The two stalled blocks then held entries that they should have
freed, and with the two blocks cut in mid-block the table filled. On
``78e3dee`` such a branch counts as complete, and the run passes with the
other eleven runs.

Some weaknesses remain. The LLR words of the block in case c are not
checked, because the model does not follow the ring contents after they are
written over, so only its qualifiers and the count are. The capture session
checks only that each lane domain and the register port work on
``clk_core``, and the scan shift itself is left to the scan simulation. The
clock gate mutant above has no assertion or proof. Only ``ack_reset``,
which is outside the sign-off list, drives a host that holds ``reg_req``
through a core reset after ``reg_ack`` has risen. Neither that run nor the
register crossing check stops ``clk_core``, so a register reset while
``clk_core`` is stopped is not covered.
