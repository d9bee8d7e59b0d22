Rebuild of release 1.0 from a clean checkout
============================================

``make signoff FLOW_VARIANT=r2 NUM_CORES=8`` was started at 04:38 UTC on
25 December 2026 in a fresh clone of commit ``3252651``, whose flow, RTL,
bench and sign-off files are those of release 1.0, with an empty build
folder under ``/var/cache``. This record compares each stage with run
``r2``, the release database, as far as the rebuild got.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Rebuild (8 threads)
     - Run ``r2``
   * - synthesis
     - 3 min; ``1_2_yosys.v`` byte-identical to run ``r2``'s
     -
   * - floorplan
     - 1 min; the same instances at the same places, but 3 nets of
       ``u_core_reset_sync`` differ: run ``r2``'s floorplan repair swapped
       the inputs of two gates (``RSZ-0043``), which the committed flow's
       ``-skip_pin_swap`` bars
     - ran before ``78a2f1a`` added the skip flags
   * - pin placement (``3_2_place_iop``)
     - the same instances at the same places as run ``r2``
     -
   * - global placement and scan stitch
     - 10 min; differs from the first conjugate-gradient iteration (residual
       0.00535 against 0.00495), with the same 8 threads, so the layout is a
       new one from here on; the scan chain lengths match run ``r2``'s
     -
   * - placement repair (slew margin 50)
     - 26 min for 6,559 slew misses
     - 26 min for 6,631
   * - clock tree and shift hold
     - 9 min; ``clk_core`` placed mean 3.589 ns after balancing (1,375 tree
       cells); setup -0.09 ns after the repair, hold +0.05 ns; 46 shift hold
       buffers
     - 11 min; 3.689 ns; setup -0.02 ns
   * - global routing with repair and shift hold
     - 39 min: ``repair_design`` 14 min for 4,979 slew misses, the timing
       repair 14 min to setup -0.293 ns (237 endpoints); no overflow
     - 2 h 31 min: ``repair_design`` 110 min for 4,786 slew misses, setup
       -0.208 ns

   * - detailed routing and antenna repair
     - 79 min: 47,751 markers after the first pass, 0 after the first call
       (34 min); antenna rounds then added 353, 52, 30, 18 and 11 diodes,
       each followed by routing again, and 2 nets still broke an antenna rule
       after the last round
     - 54 min at 12 threads; 273, 15 and 1 diodes, none left
   * - ECO report on the routed database
     - func setup -0.333 ns (5 endpoints, ``u_soft_mapper`` ``square[0]``),
       hold -0.258 ns at ``ss_100C_1v60`` (18 endpoints, inputs of the
       ``u_block_buffer_1`` even macro) and -0.066 ns at ``ff_n40C_1v95``;
       71 pins over the slew limit
     - setup +0.306 ns, hold +0.013 ns, 53 slew pins
   * - post-route ECO
     - 40 min, one routing session, no ``DRT-1231`` stop: 6 cells resized
       and 3 buffers for slew, 1 buffer and 4 resized for setup, 18 hold
       buffers (functional) and 2 (shift); 65 nets changed, one antenna
       round. After routing: func setup -0.182 ns on 4 endpoints (the same
       ``u_soft_mapper`` ``square[0]`` registers; the repair had estimated
       +0.002 ns), hold +0.005 ns, 31 pins over the slew limit
     - 36 min; setup +0.303 ns, hold +0.010 ns, 0 slew pins

Run ``r2``'s ``repair_design`` at global routing took 7.7 times as long as
the rebuild's for about the same number of misses, at the same thread count.
Run ``r2`` shared the machine with other layout runs at the time, so its
time reflects the load, not the slew margin alone.

So the committed flow, rebuilt, reaches detailed routing with misses that
run ``r2`` did not have after routing: setup on the soft mapper's squares,
and hold at one SRAM's inputs at the slow corner, where the SRAMs' typical
view with its 10% derate sets the hold time. The ECO stage repairs setup,
hold and slew on the extracted parasitics next.

The rebuild therefore does not close as the committed flow stands:

- Setup: ``u_soft_mapper/square[0][36]`` and three neighbours miss by up to
  0.182 ns after the ECO. The ECO's setup repair times the nets that it
  changes on placement estimates, and the routed result came out 0.18 ns
  worse. Run ``r2`` had +0.30 ns on its worst path, so this is the spread
  between two placements of the same netlist, not a new path.
- Slew: the 31 pins left are 29 antenna diodes and the inputs of two
  balancing delay cells (up to 1.27 ns). A look-up in the routed database
  put the two diodes and the delay cell that were looked at
  (``ANTENNA_907``, ``ANTENNA_913``, ``clk_core_tap_delay_542571``) on
  ``clk_core_sram_15_repeat_1_net``, a ``clkbuf_16`` of a side-root chain
  with 24 loads, most of them diodes, and the other delay cell
  (``clk_core_tap_delay_3442600``) on ``clk_core_test_3_repeat_1_net``,
  both clock nets. ``repair_design`` skips clock nets, so neither the
  global-route repair nor the ECO touches them, and the detailed router's
  antenna rounds put the diodes there after the tree was built. The other
  27 diodes were not looked up one by one. The ``test_mode`` net to the clock gate
  copies (1.44 ns before the ECO) was repaired, as in run ``r2``.

Where it stopped
----------------

The finish stage ran, and ``make signoff`` started its sign-off at about
08:10 UTC; the session's stop ended it before a verdict. Given the ECO's
own figures, that sign-off is expected to fail ``slack`` (func setup) and
``electrical`` (31 pins); no verdict exists. The fixes that the figures point to are a buffer
or a wider driver at the two delay cells' nets (a clock-net repair in the
tree stage or the ECO, which ``repair_design`` will not do), antenna repair
on the trunk by layer change rather than diodes, and a setup margin in the
ECO's repair so that routing's 0.18 ns does not cross zero. None was tried.

Afterwards
----------

The three misses were read on this routed database and fixed in the ECO
(``runs/eco_rebuild_r2.rst``); the rebuild then signed off
(``runs/clean_signoff.rst``).
