Release 1.0
===========

Release 1.0 is run ``r2`` after its post-route ECO: the netlist of RTL
``3e3e77a``, laid out with the flow of ``78a2f1a`` up to detailed routing,
then the ECO of ``7575eaf`` and the finish stage (``runs/run_r2.rst``,
``runs/eco_r2.rst``). The release run read the files of commit ``3252651``.
The release commit, which adds this record, differs from ``3252651`` only in
documents and records (``README.md``, ``doc/``, ``runs/``); no RTL, bench,
constraint, flow, script or sign-off file changed.

Release run
-----------

``signoff run signoff/pinite_teq.toml -D variant=r2 -j 10 --release --out
build/signoff-release``, on the final database
``build/flow/results/sky130hd/pinite_teq/r2/6_final.odb`` and its GDS, started
at 04:33 UTC on 25 December 2026 and took 51 min (3,051 s)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pinite_teq: 31 passed; not applicable: frozen, levels, faults

Every check passed: lock, rebuilt, design, bench, coverage, size, structure,
equiv, mutants, gatesim, crossings, antenna, grid, placement, rtl,
parasitics, electrical, slack, corners, lvs, power, macros, clocks,
constrained, sdc, exceptions, ir, routing, drc, goals and record. Not
applicable: frozen (the configuration freezes nothing), levels (no hardened
block) and faults (no ``[[fault]]`` listed). ``signoff/pending`` was empty.
The record check compared the 20 recorded figures with ``runs/signoff.csv``,
which the whole sign-off with ``--record`` on the files of ``7575eaf``
wrote (``build/signoff-r2e``, 48 min, also SIGNOFF PASS), and found every
one within its tolerance.

Figures in ``runs/signoff.csv``
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``setup_slack_ns`` (func, ``ss_100C_1v60``)
     - 0.302427
   * - ``hold_slack_ns`` (``ff_n40C_1v95``)
     - 0.009792
   * - ``period_ns``
     - 13.333
   * - ``timed_endpoints``, ``exceptions``, ``excepted_endpoints``
     - 41,463, 17, 1,229
   * - ``synth_cells``
     - 132,185
   * - ``die_area_um2``, ``core_area_um2``, ``cell_area_um2``
     - 7.87876e+06, 7.75711e+06, 1.1306e+06
   * - ``wire_length_um``
     - 4.92518e+06
   * - ``power_mw`` (workload, ``tt_025C_1v80``)
     - 192.737
   * - ``bench_block_cycles``, ``bench_block_period``
     - 790, 800
   * - ``bench_lane_high_water``, ``bench_lane_overflows``,
       ``bench_ring_min_spare``
     - 1, 0, 302

Other sign-off figures of the same database: IR drop 0.485% on ``VDD`` and
0.477% on ``VSS``; clock-pin slew 83 ps at ``tt_025C_1v80``; 0 pins over
the slew, capacitance and fanout limits; 0 DRC markers over 236 rules; LVS
with 748,926 instances, 155,926 nets and 284 ports compared.

Own scripts
-----------

``make own-checks FLOW_VARIANT=r2 OWN_CHECKS_FINAL=1`` on the release
database with its ``6_final.spef``, at ``7575eaf`` (whose scripts are those
of the release commit): PASS.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``reset-xcheck``
     - PASS: 5,000 core and 3,333 register cycles without an unknown control
       output
   * - ``clock-report``
     - PASS at both corners: ``clk_core`` mean 3.499 ns, skew 0.600 ns at
       ``ss_100C_1v60`` (window 3.2 to 3.5 ns, skew at most 0.6 ns, met with
       no margin); 1.377 ns and 0.265 ns at ``ff_n40C_1v95``; lane clocks at
       most 1.974 ns with skew at most 0.057 ns
   * - ``gray-skew``
     - PASS: worst 1.964 ns at ``ss_100C_1v60`` and 0.617 ns at
       ``ff_n40C_1v95``, against 3.0 ns
   * - ``elastic-figures``
     - PASS: no overflow at +200 and -200 ppm, high-water fill 1,
       ``RING_MIN_SPARE`` 302, block period 800 cycles
   * - ``scan-shift``
     - PASS: the 0011 pattern shifts through all 16 chains of ``6_final.v``
       (8,223 flops, 1,092 cycles)

``make handoff FLOW_VARIANT=r2`` at ``7575eaf`` built every view into
``build/handoff/`` from the release database in 10 min at 2 threads and read
each one back: ``check-handoff: PASS, every view in build/handoff reads
back`` (282 ports in the RTL, the LEF, each Liberty model and both netlists;
every connected driver annotated by each SPEF; 96 west pins in the committed
order).

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - placement, clock tree, global routing, with their shift hold repairs
       (8 threads; synthesis and floorplan not counted)
     - about 3 h 10 min (``runs/run_r2.rst``)
   * - detailed routing and finish (12 threads)
     - 54 min and 6 min
   * - post-route ECO and finish again (8 threads)
     - 36 min and 5 min
   * - whole sign-off with ``--record`` (10 jobs)
     - 48 min
   * - own checks, hand-off views
     - 20 min, 10 min
   * - release run (10 jobs)
     - 51 min

Not run
-------

- ``make signoff`` from a clean checkout of the release commit was not run.
  The release database was built stage by stage over two sessions with the
  committed scripts, and its detailed routing and first finish stage ran at
  12 threads where ``make flow`` pins 8, so a rebuild gives the same flow but
  not a bit-identical database. A rebuild with ``make signoff FLOW_VARIANT=r2
  NUM_CORES=8`` was started in a clean clone of ``3252651``; it takes about
  six hours and did not finish before this record was written.
- That rebuild showed that the release database does not come exactly from
  the committed flow. Synthesis gave a byte-identical ``1_2_yosys.v``, but
  run ``r2``'s floorplan stage ran before ``78a2f1a`` added
  ``-skip_pin_swap``, ``-skip_gate_cloning`` and ``-skip_buffer_removal`` to
  the repairs, and its timing repair there swapped the inputs of two gates
  in ``u_core_reset_sync`` (``RSZ-0043``), which the committed flow does not
  do. Cell placement, the pins and every later stage follow from that
  database, so a rebuild gives a different layout from global placement on.
  Sign-off judged the release database itself, and its ``rtl`` and
  ``equiv`` checks pass on it.
- The clock-gate test-input mutant (survivor 23, branch 2's gate with its
  test input stuck at 1) still stands on reasoning alone
  (``doc/verification.rst``); the ``mutants`` check passes with it as one of
  four survivors.
- The clock report above read the flow's ``6_final.spef``, which the
  platform's typical rules give. Read again from ``c9407d5`` on with the
  kit's maximum RC at ``ss_100C_1v60`` and minimum RC at ``ff_n40C_1v95``
  (``make clock-report FLOW_VARIANT=r2 OWN_CHECKS_FINAL=1`` on the release
  database, 26 December 2026), the release misses both ``clk_core`` targets
  at ``ss_100C_1v60``: mean 3.600 ns, skew 0.634 ns (3.319 to 3.954 ns); at
  ``ff_n40C_1v95`` it reads 1.334 ns and 0.221 ns. The hand-off latency file
  of the release was extracted with maximum RC and stands as written.
