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

Run ``r2``'s ``repair_design`` at global routing took 7.7 times as long as
the rebuild's for about the same number of misses, at the same thread count.
Run ``r2`` shared the machine with other layout runs at the time, so its
time reflects the load, not the slew margin alone.

Where it stopped
----------------

Detailed routing started at 06:11 UTC. The rest of this record is written
when the rebuild gets further.
