Pinite-TEQ design review
========================

The plan was reviewed before design work by working concrete cases through
it. Each finding below has its failing case, its severity, the
fix that the specification now contains (or the reason for none) and the test
or run that covers it. Runs are named as the testbench names them
(``+test=NAME``, see ``doc/verification.rst``), and a run or script marked
"planned" does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-1
     - The lanes stop after block N. The slot kept for the first pass of N+1
       never starts, so the last pass of N never runs. With two discarded
       blocks in a row the waiting block is overwritten in the ring.
     - serious
     - A free turn slot waits at most 263 cycles, then the engine runs the
       pending pass of the block in the other slot.
     - ``stop``
   * - DR-2
     - At lane rate a block arrives every 799.8 cycles, so every interval
       from pass p to p+3 is near 800 cycles and the 790-cycle goal fails on
       a correct design.
     - serious
     - A separate throughput run drives the lanes 2% fast to keep the engine
       backlogged. The sustained runs print no block figure.
     - ``throughput``, ``workload`` and ``workload_slow``
   * - DR-3
     - A change of modulation or iterations at a block boundary alters the
       block still iterating. Its a priori words are mapped and its LLRs
       demapped with the new modulation, and a block past the new count is
       never released.
     - serious
     - Each slot keeps its own configuration copy from its first pass, the
       soft mapper picks the copy by ``apr_block``, and a block is released
       when its pass count reaches its own iteration count.
     - ``config``
   * - DR-4
     - With one iteration no pass fits the channel, so a branch whose phase
       drifts by 180 degrees flips the signs of the combined LLRs.
     - serious
     - Iterations are 2 or 3, and ``MODE`` clamps other values. A first pass
       takes the latest fit of the other slot for each sub-block.
     - ``phase`` and ``registers``
   * - DR-5
     - Taps and a phase word for each sub-block need 320 words at ``TAPS`` = 4,
       more than the 256-word macro, and a 2-bit tap field cannot address
       five entries.
     - serious
     - The estimator stores the taps already rotated by the sub-block phase,
       and the gains are recomputed from the taps.
     - trial synthesis at ``TAPS`` = 4 (``make synth-taps``), and the
       testbench with vectors generated at ``TAPS`` = 4 (planned)
   * - DR-6
     - During scan shift a 0 shifted through the core reset synchronizer
       clears about 9,000 flops and the chain data with them.
     - serious
     - While ``test_mode`` is 1 each reset synchronizer passes its port
       straight through, the tester holds the reset ports high, and the shift
       SDC sets case analysis on ``test_mode``.
     - scan shift simulation of a 0011 pattern through every chain
       (``make scan-shift``)
   * - DR-7
     - One lane loses lock. No block ever completes, a branch-enable write
       waits for a boundary that never comes, and a stale block later leaves
       as valid LLRs.
     - serious
     - Readiness and deskew count only the branches of the block's mask, and
       a new mask applies at the next marker on a branch of the old or the
       new mask (see DR-14).
     - ``lanes``
   * - DR-8
     - A lane reset returns the write pointer to 0 while the read pointer
       stays, so the core reads stale words. Released during a drain, the
       lane side sees a full buffer and drops words.
     - serious
     - Each side's reset is synchronized into the other domain and clears
       both pointers. The branch is unaligned until its next marker, and each
       reset lasts at least 125 ns.
     - ``resets`` and ``reset_sweep``
   * - DR-9
     - The ceiling of 76,000 cells with the sign-off ratio of 1.5 lets a
       netlist of 114,000 cells pass, three times the estimate.
     - minor
     - Not changed. The ceiling is a guard against runaway growth. The size
       is judged by the count at the first synthesis for ``TAPS`` = 2, 3 and
       4, recorded in ``runs/cell_count.rst``.
     - trial synthesis (``make synth-taps``), recorded in
       ``runs/cell_count.rst``
   * - DR-10
     - With the core tree at 2.5 ns and the decoder's at 3.5 ns, ``llr_data``
       changes 3.26 ns after the common edge, about 0.3 ns inside the
       decoder's hold at 3.55 ns, while sign-off, which counts from the mean
       arrival, reports +0.7 ns.
     - serious
     - The ``clk_core`` insertion is built to 3.2 to 3.5 ns at the slow
       corner, padded at the root if needed, with at most 0.6 ns of skew.
     - clock-tree report at both corners (``make clock-report``): on the
       routed run ``r2`` after its ECO (release 1.0) the mean insertion is
       3.499 ns and the skew 0.600 ns at ``ss_100C_1v60`` (1.377 ns and
       0.265 ns at ``ff_n40C_1v95``), inside the window with no margin to
       spare; on the clean rebuild of the committed flow
       (``runs/clean_signoff.rst``) 3.397 ns and 0.434 ns at
       ``ss_100C_1v60``, 1.343 ns and 0.262 ns at ``ff_n40C_1v95``
   * - DR-11
     - A block in which every lane is zero gives zero energy, and the zero
       taps that it stores keep every later block at zero.
     - serious
     - A fit below ``FLOOR_ENERGY`` or ``FLOOR_TAP`` stores the slot's
       initial taps instead.
     - ``stop``
   * - DR-12
     - A branch-enable write changes the mask of blocks that are already
       filling or iterating.
     - serious
     - The mask is latched when the block opens and stays with the block
       until its release.
     - ``config``
   * - DR-13
     - A lane reset erases the start addresses of blocks that are already
       complete.
     - serious
     - A lane reset discards only the block still filling on its branch.
     - ``resets``
   * - DR-14
     - With all lanes of the applied mask silent, no marker arrives on them
       and a new branch enable can never take effect.
     - serious
     - A new mask applies at a marker on any branch of the old or the new
       mask.
     - ``lanes``
   * - DR-15
     - The decoder cannot tell which pass of a block it is receiving, for
       example after a fallback pass.
     - serious
     - ``llr_first`` marks symbol 0 of every pass, and ``llr_pass`` and
       ``llr_last_pass`` are required outputs.
     - every run, whose checker compares the qualifiers of every pass with
       the model, and ``config``, which checks them on every word
   * - DR-16
     - The throughput figure took the best interval, so a schedule that
       sometimes runs slow could still pass.
     - serious
     - The throughput run prints the largest interval from pass p to p+3
       while the engine is backlogged and checks that a block was waiting at
       every first-pass slot.
     - ``throughput``
