Sign-off of the committed flow, rebuilt from clean clones
=========================================================

Two rebuilds in clean clones under ``/var/cache``, both with
``FLOW_VARIANT=r2`` and ``NUM_CORES=8``, each with an empty build folder at the
start.

Rebuild A: the clone of 3252651
-------------------------------

``make signoff`` was started in a fresh clone of ``3252651`` on 25 December
2026 at 04:38 UTC (``runs/rebuild_r2.rst``) and was stopped in its sign-off.
Its stages up to detailed routing read the same flow files as ``208d746``,
apart from the ``Makefile``'s shift hold recipes, which now key on content
and log with ``-log`` in place of ``tee``; they run the same
``shift_hold.tcl`` on the same inputs, and rebuild B's ``4_cts.odb`` came out
byte-identical to rebuild A's. The
post-route ECO was then developed on its routed database
(``runs/eco_rebuild_r2.rst``), and the clone was moved to ``208d746`` with
``git checkout``. Then, in the clone:

.. list-table::
   :header-rows: 1

   * - Step
     - How it ran
     - Result
   * - ECO round 1
     - ``make eco`` with the files of ``6dcd3c9``, whose ECO differs from
       ``208d746``'s only in rounds after the first
     - func setup +0.014 ns, 3 shift hold misses (-0.129 ns); the second
       round then stopped on the crash that ``208d746`` avoids
   * - ECO round 2
     - the commands of ``flow/eco.mk``'s round 2, one by one, with the files
       of ``208d746``
     - both modes clean on the ECO's extraction: func setup +0.013 ns, hold
       +0.025 ns at ``ff_n40C_1v95``
   * - finish
     - ``make gds``
     - ``6_final.gds``, 11 min
   * - sign-off
     - ``signoff run signoff/pinite_teq.toml -D variant=r2 -j 7 --record``,
       12:20 to 13:22 UTC
     - SIGNOFF PASS: 29 passed; not applicable: lock, frozen, levels, faults,
       record (the recording run writes ``runs/signoff.csv`` and compares
       nothing)
   * - own checks
     - ``make own-checks OWN_CHECKS_FINAL=1``
     - PASS: reset-xcheck, clock-report, gray-skew, elastic-figures,
       scan-shift
   * - hand-off views
     - ``make handoff``
     - PASS, every view read back

Its sign-off figures (``build/signoff-record/report.json`` in the clone):

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuild A
     - Run ``r2`` (release 1.0)
   * - func setup, ``ss_100C_1v60``
     - +0.010 ns
     - +0.302 ns
   * - func hold, ``ff_n40C_1v95``
     - +0.025 ns
     - +0.0098 ns
   * - func hold, ``ss_100C_1v60``
     - +0.170 ns
     - +0.081 ns
   * - shift setup, ``ss_100C_1v60``
     - +11.51 ns
     - +11.34 ns
   * - electrical
     - 0 pins over; worst slew 0.687 ns (``u_block_buffer_0`` even
       ``addr0[4]``)
     - 0 pins over; worst slew 0.587 ns
   * - clock-pin slew, ``tt_025C_1v80``
     - 89 ps
     - 83 ps
   * - IR drop, VDD and VSS
     - 0.482% (8.68 mV) and 0.476%, at ``clk_core_tap_2_repeat_1``
     - 0.485% and 0.477%
   * - power, ``tt_025C_1v80``
     - 191.8 mW (clock 47.9 mW)
     - 192.7 mW (clock 49.0 mW)
   * - placed cells, cell area
     - 153,714; 1,127,630 um2
     - 153,872; 1,130,599 um2
   * - wire length
     - 4,905,103 um
     - 4,925,180 um

Own checks on its final database with ``6_final.spef``:

.. list-table::
   :header-rows: 1

   * - Check
     - Rebuild A
     - Run ``r2``
   * - ``clk_core``, ``ss_100C_1v60``
     - mean 3.397 ns, skew 0.434 ns (3.199 to 3.633 ns)
     - mean 3.499 ns, skew 0.600 ns
   * - ``clk_core``, ``ff_n40C_1v95``
     - mean 1.343 ns, skew 0.262 ns
     - mean 1.377 ns, skew 0.265 ns
   * - lane trees, ``ss_100C_1v60``
     - insertion at most 1.999 ns, skew at most 0.035 ns
     - at most 1.974 ns and 0.057 ns
   * - Gray-bus skew
     - 1.876 ns at ``ss_100C_1v60``, 0.607 ns at ``ff_n40C_1v95``
     - 1.964 ns and 0.617 ns
   * - scan
     - 16 chains, 8,223 flops, every length as ``scan_chains.txt``
     - the same
   * - hand-off latency file, ``clk_core``
     - ss 2.904 / 3.118 / 3.462 ns (earliest, mean, latest), skew 0.558 ns;
       ff 1.072 / 1.158 / 1.280 ns, skew 0.208 ns
     - ss 2.932 / 3.213 / 3.567 ns, 0.634 ns; ff 1.090 / 1.192 / 1.312 ns,
       0.221 ns

Rebuild B: make signoff in one clone
------------------------------------

``make signoff FLOW_VARIANT=r2 NUM_CORES=8`` was started at 08:54 UTC in a
fresh clone of ``976e992``. While it ran, the clone was fast-forwarded three
times, each time before the ECO stage that the new commits changed:

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - To
     - Stage running
   * - 09:49
     - ``efce149``
     - global routing
   * - 10:23
     - ``6dcd3c9``
     - global routing
   * - 11:42
     - ``208d746``
     - detailed routing
   * - 13:23
     - ``e6676ed``
     - ECO round 2; records, README and ``runs/signoff.csv`` only

The commits between ``976e992`` and ``208d746`` change ``flow/scripts/eco.tcl``
only, which the flow reads first when the ECO starts (each openroad session
of the ECO sources it anew), so every stage read the files of ``208d746``
(``make`` had read ``Makefile`` and ``flow/eco.mk`` at the start, and neither
changed). Its stage outputs compare with rebuild A's:

- ``1_2_yosys.v``, ``3_3_place_gp.odb``, ``3_place.odb``, ``4_1_cts.odb`` and
  ``4_cts.odb`` are byte-identical to rebuild A's.
- ``5_1_grt.odb`` differs in its bytes, while the global routing log matches
  rebuild A's line for line apart from paths and run times; detailed
  routing's violation counts and antenna rounds matched pass for pass.
- ECO round 1 gave the same figures as rebuild A's (before: setup -0.333 ns,
  18 hold and 71 slew misses; after: func setup +0.014 ns, hold +0.070 and
  +0.004 ns), and both rounds' output databases (``5_4_eco.odb``,
  ``5_4_eco_r2.odb``) are byte-identical to rebuild A's. After round 2 both
  modes were clean (func setup +0.013 ns, hold +0.025 ns at
  ``ff_n40C_1v95``), as in rebuild A. The ECO took 77 min with its two
  rounds, on a machine that ran rebuild A's sign-off and own checks beside it.

Stage times (UTC, from the logs): synthesis 08:54 to 08:57, floorplan to
08:58, placement to 09:34, clock tree and shift hold to 09:42, global routing
and shift hold to 10:28, detailed routing with five antenna rounds to 12:25
(with rebuild A's ECO trials beside it), the ECO to 13:42, finish from 13:42.

``make signoff`` ended ``make signoff: PASS`` at 15:02 UTC, 6 h 8 min after
it started:

- sign-off (``build/signoff-full``, ``-j 8``, 13:53 to 14:35): SIGNOFF PASS,
  30 passed; not applicable: lock (it found no locked copy to compare with
  from the clone's folder), frozen, levels, faults. ``record`` passed,
  20 of 20 figures within its bounds of ``runs/signoff.csv`` from rebuild A,
  and every figure of its ``report.json`` that rebuild A's record lists
  (slacks at each mode and corner, power, IR drop, wire length, cells, clock
  slew) is equal to rebuild A's.
- own checks on ``6_final.odb`` with ``6_final.spef``: PASS, with the figures
  of rebuild A (``clk_core`` 3.397 ns and 0.434 ns at ``ss_100C_1v60``).
- ``make handoff``: PASS, every view read back; the latency file equals
  rebuild A's.
