Run r12: make signoff of c9407d5 in a clean clone
==================================================

Run ``r12`` is ``make signoff FLOW_VARIANT=r12 NUM_CORES=8`` in a fresh clone
of ``c9407d5`` with an empty build folder, from 03:14:24 to 07:10:20 UTC on
26 December 2026 (3 h 56 min). The clone was not changed while it ran. Trial
runs of the clock tree ran beside it for most of that time on 4 to 7 threads
(``runs/clock_tree_trials.rst``). It is not a release build: the project's
clock report misses the ``clk_core`` skew limit on its final database, and
the tree is not closed before the post-route ECO.

``c9407d5`` differs from run r11's ``80ebcf3`` in the clock tree and in the
own checks only: regions of about 150 sinks to a tap or gate copy (was 300),
trunk drive buffers 90 um north of the pin and up to 100 um toward their
target, balancing toward the middle of the window below the late end (was its
upper third), root pad target 3.40 ns, and the own clock and Gray-bus checks
on the kit's maximum-RC (slow) and minimum-RC (fast) extraction of the final
database. Synthesis, floorplan and placement gave the same databases as r11.

Verdict
-------

The sign-off inside ``make signoff`` read::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pinite_teq: 30 passed; not applicable: lock, frozen, levels, faults

with DRC, LVS, antenna, IR, both modes' timing and the record of
``runs/signoff.csv`` (run r11's figures) passing. ``make signoff`` then
ended ``make signoff: FAIL: own-checks``, on the clock report alone:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r12's final database
   * - ``reset-xcheck``
     - PASS, 5,000 core cycles after the reset release
   * - ``clock-report``
     - FAIL at ``ss_100C_1v60``: ``clk_core`` mean 3.419 ns, skew 0.636 ns
       (3.197 to 3.833 ns), earliest the channel-state macro's ``clk1``;
       PASS at ``ff_n40C_1v95``: mean 1.276 ns, skew 0.247 ns; lane clocks
       pass at both corners
   * - ``gray-skew``
     - PASS, worst 1.200 ns at ``ss_100C_1v60`` (lane 0 read pointer),
       0.382 ns at ``ff_n40C_1v95``
   * - ``elastic-figures``
     - PASS
   * - ``scan-shift``
     - PASS, all 16 chains
   * - ``make handoff``
     - PASS, every view reads back

Sign-off's own clock figure agrees with the clock report: clock arrival of
``clk_core`` in ``func`` 3.421 ns at ``ss_100C_1v60`` and 1.277 ns at
``ff_n40C_1v95``. The hand-off latency file gives 3.105 ns mean at
``ss_100C_1v60``, since its constraints leave out the clock port's driving
cell.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (``80ebcf3``)
     - r12 (``c9407d5``)
   * - func setup slack, ``ss_100C_1v60`` (sign-off)
     - +0.313 ns
     - +0.124 ns
   * - func setup slack before the ECO (ECO report)
     - +0.315 ns
     - -0.046 ns (2 endpoints)
   * - hold slack, ``ff_n40C_1v95`` (sign-off)
     - +0.021 ns
     - +0.014 ns
   * - ``clk_core`` before the ECO, maximum RC: mean, skew
     - 3.541 ns, 0.676 ns
     - 3.400 ns, 0.669 ns
   * - ``clk_core`` final, maximum RC: mean, skew
     - sign-off arrival 3.543 ns
     - 3.419 ns, 0.636 ns
   * - cell area
     - 1,160,860 um2
     - 1,155,188 um2
   * - wire length
     - 4.924 m
     - 4.966 m
   * - power on the workload, ``tt_025C_1v80``
     - 193.2 mW (clock 48.7 mW)
     - 196.3 mW (clock 52.2 mW)
   * - spare cells (``check_floorplan.py`` on ``3_place.odb``)
     - 137 clusters, 1,644 cells, farthest 216 um
     - the same, 97 of 97 checks pass

Before the ECO
--------------

The clock report on ``5_route_pre_eco.odb`` with the ECO's own extraction
(``pre_eco_slow.spef``, ``pre_eco_fast.spef``) was run from the project
folder with the paths of the clone's build folder, after the ECO's first
report session had written them: ``clk_core`` 3.161 to 3.830 ns, mean
3.400 ns, skew 0.669 ns at ``ss_100C_1v60``; mean 1.269 ns, skew 0.259 ns at
``ff_n40C_1v95``. The mean is now inside 3.2 to 3.5 ns (r11: 3.541 ns); the
skew is not.

The ECO split no clock net and stepped no SRAM clock delay cell, but its
register trim stepped or added 145 delay cells (65 added), from late arrivals
of 3.319 to 4.022 ns to 3.405 to 4.022 ns, and the final database still
misses the skew limit by 36 ps.

Functional setup before the ECO fell from +0.315 ns (r11) to -0.046 ns. The
worst path runs from ``u_pass_core/u_branch_1/main_tap[5]``, clocked below
branch 1's own clock gate and reached at 3.564 ns late, to
``u_pass_core/u_branch_1/u_sic_equalizer/weight_iq[28]``, clocked below the
gate copy ``clk_core_gate_2_copy_5`` and reached at 3.333 ns early: the
capture clock is 0.23 ns earlier than the launch clock. With regions of about
150 loads, each branch's registers sit below seven gate copies instead of
four, and more of the branch datapath crosses between copies whose routed
arrivals differ from the placement estimate that repair timed them on. The
next four endpoints (channel estimator ``norm_product``, equalizer
``weight_qq``) are of the same kind. The ECO repaired setup to +0.229 ns on
its estimate, and sign-off read +0.124 ns after routing.

Stage times
-----------

From the logs' timestamps, 8 threads, with the trial runs beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis and floorplan
     - 3
   * - placement (with spare cells)
     - 24
   * - clock tree and shift hold
     - 7
   * - global routing, repair and shift hold
     - 46
   * - detailed routing, 2 antenna rounds, fill
     - 39
   * - post-route ECO, 1 round (one detailed-routing retry after
       DRT-1231)
     - 43
   * - finish
     - 4
   * - sign-off
     - 49
   * - own checks and hand-off views
     - 20

Not run
-------

``signoff run --release`` was not run on this database, since ``make signoff``
failed. ``make clock-report-pre-eco`` was not run inside the clone; the same
report was run from the project folder as above. ``runs/signoff.csv`` was not
re-recorded.
