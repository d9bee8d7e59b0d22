Post-route ECO on the rebuild of run r2
=======================================

The rebuild of release 1.0 (``runs/rebuild_r2.rst``, a clean clone of
``3252651``) left its routed database, ``5_route_pre_eco.odb``, in the clone.
The flow files up to detailed routing are the same at ``3252651`` and at the
commits of this record, so that database is what the committed flow builds up
to routing. Three misses of the rebuild's first ECO were read there and fixed
in ``flow/scripts/eco.tcl`` and ``flow/eco.mk``; each fix was tried by running
the ECO again on the same routed database in the clone, at 8 threads.

What the rebuild's routed database shows
----------------------------------------

- Slew: ``clk_core_sram_15_repeat_1_net`` runs 1,570 um from the last
  ``clkbuf_16`` of a side-root chain to the delay cells beside the tap of
  ``u_block_buffer_1``'s even SRAM (``clk0``), and the detailed router's
  antenna repair hung 22 diodes on it: 1.27 ns at the diodes and at the delay
  cell. ``clk_core_test_3_repeat_1_net`` is the same case on a clock mux test
  input. ``repair_design`` leaves clock nets alone. The chain's repeater span
  is ``PINITE_TRUNK_SPAN`` = 1,600 um, so one hop can be that long.
- Skew: on the rebuild's final database (``make clock-report``, with
  ``6_final.spef``) ``clk_core`` read mean 3.397 ns and skew 0.692 ns at
  ``ss_100C_1v60``, a miss. The earliest and latest pins are both SRAM clock
  pins: ``u_block_buffer_0`` even ``clk1`` at 3.125 ns and
  ``u_block_buffer_1`` even ``clk0`` at 3.817 ns, against 3.220 to 3.584 ns
  for the 1st to 99th percentile of the clock pins. The side-root chains were
  balanced on placement estimates by ``clock_balance.tcl``, and the long
  routed hops arrive later than their estimate.
- Hold: the 18 hold misses at ``ss_100C_1v60`` (-0.258 ns) are all inputs of
  that same late SRAM.
- Setup: the ECO's setup repair reached +0.002 ns on estimates, and the
  routed result read -0.182 ns (``u_soft_mapper`` ``square[0]``): the nets
  that the repair changes are timed on placement estimates until they are
  routed.

Fixes
-----

- Clock nets over the slew limit get a ``clkbuf_16`` halfway between the
  driver and the middle of the loads, which drives all the loads; a net still
  over is split again, up to three times.
- Each SRAM clock pin whose late arrival at the slow corner lies outside the
  registers' range, narrowed by 0.03 ns at both ends, gets the delay cells of
  its own chain stepped along ``clkbuf_2``, ``clkdlybuf4s15_1``,
  ``clkdlybuf4s18_2``, ``clkdlybuf4s25_2``, ``clkdlybuf4s50_1``, one step at
  a time. With both corners loaded, a pin's max arrival is the slow corner's
  late arrival and its min arrival the fast corner's early one, so the ranges
  compare late arrivals only.
- Setup is repaired to +0.25 ns and hold to +0.02 ns on estimates
  (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``).
- A round that leaves a setup, hold, slew or capacitance miss in either mode is
  followed by another on its result, up to ``ECO_ROUNDS`` = 2.
- A repair session takes out the fill before it reads parasitics: on the
  stage's own routed output, ``remove_fillers`` after ``read_spef`` left the
  resizer stopping with ``EST-0104`` (inconsistent parasitics state).
- A later round repairs hold only. On the stage's own routed output the
  resizer's setup moves crashed openroad in the global router
  (``GlobalRouter::getPinGridPositions`` on a rebuffering move,
  ``GlobalRouter::addDirtyNet`` on a sizing move), in the ECO's second round
  and in two trial sessions on the first round's output, while hold buffers
  went in cleanly. Why the resizer takes its routing paths there, and not on
  the routing stage's database, was not found.
- The stage is keyed on content (``flow/eco.mk``), so a resumed ``make
  signoff`` does not redo it.

Round 1, after the fixes
------------------------

On ``5_route_pre_eco.odb`` of the rebuild (ECO of ``6dcd3c9``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``repair_design``
     - 7 slew misses: 6 cells resized, 3 buffers
   * - clock-net split
     - ``clk_core_sram_15_repeat_1_net`` at (891, 1520) um, 23 loads;
       ``clk_core_test_3_repeat_1_net`` at (855, 1397) um, 8 loads; none left
       over the limit
   * - SRAM clock trim
     - registers 3.458 to 4.054 ns late at the slow corner; 5 delay cells
       stepped: ``u_block_buffer_1`` even ``clk0`` 4.056 to 3.591 ns (on
       estimates), four early pins 3.40 to 3.48 ns moved to 3.62 to 3.70 ns
   * - setup repair
     - 17 endpoints under the margin, 23 cells resized, 3 buffers; +0.237 ns
       on estimates
   * - hold repair
     - 1 endpoint in ``func`` (the SRAM misses were gone with the trim), 0 in
       ``shift``; 90 nets rerouted, one antenna round (5 diodes)
   * - after routing, ``func``
     - setup +0.014 ns, hold +0.070 ns at ``ss_100C_1v60``, +0.004 ns at
       ``ff_n40C_1v95``; 0 slew, 0 capacitance misses
   * - after routing, ``shift``
     - hold -0.129 ns at ``ff_n40C_1v95`` on 3 endpoints, the first stages of
       ``u_lane_fifo_1/u_read_pointer_sync``, whose shift clock comes through
       the split ``clk_core_test_3`` chain; estimated at +0.025 ns before
       routing
   * - time
     - 57 min with the rebuild's own detailed routing running beside it

Round 2
-------

On round 1's output (ECO of ``208d746``; the round's commands were run one by
one as ``flow/eco.mk`` runs them, since the first try of round 2 had stopped
on the crash above):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``func``
     - no slew miss, no clock net split, no SRAM clock pin outside the range
       (registers 3.454 to 4.044 ns late at the slow corner); no setup
       repair (a later round); 1 hold buffer
   * - ``shift``
     - 3 hold buffers at the ``u_lane_fifo_1/u_read_pointer_sync`` first
       stages; 8 nets routed, no antenna round
   * - after routing, ``func``
     - setup +0.013 ns, hold +0.170 ns at ``ss_100C_1v60`` and +0.025 ns at
       ``ff_n40C_1v95``; 0 slew, 0 capacitance misses
   * - after routing, ``shift``
     - setup +11.513 ns, hold +0.025 ns at ``ff_n40C_1v95``; 0 slew,
       0 capacitance misses
   * - time
     - 30 min

Both modes are clean after the second round on the ECO's own extraction.
Setup is met with 13 ps: the first round's repair to +0.237 ns on estimates
came out at +0.014 ns once routed, so the 0.25 ns margin was used up by the
difference between the estimates and the extraction.
