Run r15: post-route ECO of c9806d9 on run r14's routed database
================================================================

Run ``r15`` is the post-route ECO and the finish stage of ``c9806d9`` on the
routed database of run ``r14`` (``5_route_pre_eco.odb``, the flow of
``e340a6e`` in a clean clone, ``runs/build_r14.rst``), followed by the sign-off
with ``--record``, ``make own-checks OWN_CHECKS_FINAL=1`` and ``make handoff``
on its final database. Between ``e340a6e`` and ``c9806d9`` only the ECO
(``flow/eco.mk``, ``flow/scripts/eco.tcl``), the testbench's stand-alone
``ack_reset`` run, the documents and the run records changed, so the stages up
to detailed routing are those that ``make flow`` builds at ``c9806d9``.

In r14's clone, checked out at ``c9806d9``, r14's result, object, log and
report folders were copied to variant ``r15`` (``cp -a``, keeping the times,
so that no earlier stage ran again), and then::

    make eco FLOW_VARIANT=r15 NUM_CORES=8       03:02 to 03:53 UTC, 27 December 2026
    make gds FLOW_VARIANT=r15 NUM_CORES=8       03:53 to 03:59 UTC
    signoff run signoff/pinite_teq.toml -D variant=r15 -j 8 --out build/signoff-r15 --record
    make own-checks OWN_CHECKS_FINAL=1 FLOW_VARIANT=r15, then make handoff FLOW_VARIANT=r15 NUM_CORES=4

The sign-off and the own checks ran side by side. Two earlier starts of the
ECO were stopped: the first once its log showed four SRAM clock pins that no
step could move (the chains that end in a ``clkdlybuf4s50_2``, which is not on
the ladder), the second once it was seen to read r14's ECO output, since the
stopped start had removed the stage's state file and the next start took
``5_route.odb`` as a new routing stage's output. The run above started again
from r14's ``5_route_pre_eco.odb`` (same md5 as r14's).

What changed in the ECO
-----------------------

Run r14's own clock report missed the ``clk_core`` skew (0.652 ns against
0.6 ns at ``ss_100C_1v60``), with the channel-state macro's ``clk1`` the
earliest pin. A timing session on r14's databases, with the ECO's two-corner
set-up and with the clock report's one-corner set-up, read that pin's late
arrival at the slow corner as 3.309 ns in both, on the ECO's own extraction
before the ECO and on the own checks' extraction of the final database. The
ECO's arrival agrees with the extraction. What left the pin early was the
range it was held to: the ECO held the SRAM clock pins to the registers'
late range as it stood before the register trim (3.247 to 3.966 ns), and the
trim then raised the registers' early end to 3.476 ns. In r14's final database
eight SRAM clock pins lie before the registers' range.

``c9806d9`` and the commit before it change the ECO:

- the SRAM clock pins are held after the register trim, to the registers'
  range as it stands then;
- a pin that must come later and whose chain has no cell left to step gets a
  ``clkbuf_2`` ahead of the cell that drives it, which then steps along the
  ladder;
- each report session of the ECO in the functional mode counts the SRAM clock
  pins whose arrival lies outside the registers' range, and a round that
  leaves one is followed by another. On r14's final database the report
  session counts 8 (3.309 to 3.451 ns against 3.464 to 3.994 ns).

ECO log
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - func before the ECO (same database)
     - setup +0.009 ns, hold -0.047 ns (15 endpoints), 109 slew pins
     - the same
   * - register clock trim
     - 164 cells stepped or added (42 added), registers 3.476 to 3.996 ns
     - the same
   * - SRAM clock pins held to
     - 3.247 to 3.966 ns, 0 cells stepped
     - 3.506 to 3.966 ns, 11 cells stepped or added (5 added); 10 pins moved,
       the channel-state ``clk1`` from 3.309 to 3.672 ns
   * - func after repair (estimates)
     - setup +0.049 ns, fast hold +0.022 ns
     - the same
   * - func after the ECO's routing (extracted)
     - setup +0.130 ns, fast hold +0.008 ns
     - setup +0.131 ns, fast hold +0.008 ns, 0 SRAM clock pins outside the
       registers' 3.464 to 3.994 ns
   * - rounds
     - 1, with one antenna round
     - 1, with one antenna round

Verdict
-------

The sign-off, with ``--record``, ran from 03:59 to 04:52 UTC and ended::

    PASS  rtl          7 of 7 items passed, 1212 s
    PASS  slack        42 of 42 items passed, 1607 s
    PASS  lvs          11 of 11 items passed, 1851 s
    PASS  drc          3 of 3 items passed, 3131 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pinite_teq: 29 passed; not applicable: lock, frozen, levels, faults, record

with PASS for rebuilt, design, bench, coverage, size, structure, equiv,
crossings, mutants, gatesim, antenna, placement, grid, parasitics,
electrical, corners, clocks, exceptions, constrained, sdc, power, macros, ir,
routing and goals. With ``--record`` the ``record`` check writes the run's
figures into ``runs/signoff.csv`` in place of comparing them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - func setup, ``ss_100C_1v60``
     - +0.128 ns (0.127866)
     - +0.128 ns (0.12831), ``combine_mask[0]`` to ``combined_i[8]``
   * - hold, ``ff_n40C_1v95``, both modes
     - +0.008 ns (0.008411)
     - +0.008 ns (0.008411)
   * - shift setup, ``ss_100C_1v60``
     - +13.107 ns
     - +13.107 ns
   * - power on the workload, ``tt_025C_1v80``
     - 198.63 mW (clock 54.0 mW)
     - 198.65 mW (clock 54.0 mW)
   * - cell area, wire length
     - 1,163,228 um2, 5.01544 m
     - 1,163,266 um2, 5.01546 m
   * - static IR drop
     - 0.51% VDD, 0.50% VSS
     - 0.51% VDD, 0.50% VSS
   * - synthesized cells
     - 131,890
     - 131,890

The three mutant survivors (22, 23 and 94) are those listed in
``doc/verification.rst``.

Own checks and hand-off views
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r15's final database
   * - ``reset-xcheck``
     - PASS, 5,000 core and 3,333 register cycles without an unknown control
       output
   * - ``clock-report``
     - PASS at ``ss_100C_1v60``: ``clk_core`` mean 3.457 ns, skew 0.505 ns
       (3.299 ns at ``u_pass_core/u_branch_3/u_channel_estimator/corr_q[2]``
       to 3.804 ns at ``u_pass_core/u_combiner/combined_i[14]``); PASS at
       ``ff_n40C_1v95``: mean 1.287 ns, skew 0.214 ns; lane clocks pass at
       both corners (insertion at most 1.999 ns, skew at most 0.064 ns), as
       in r14
   * - ``gray-skew``
     - PASS, worst 2.001 ns at ``ss_100C_1v60`` (lane 0 read pointer),
       0.621 ns at ``ff_n40C_1v95``
   * - ``elastic-figures``
     - PASS, high-water fill 1 of 8 on every lane, no overflow,
       ``RING_MIN_SPARE`` 302, block period 800 cycles
   * - ``scan-shift``
     - PASS, all 16 chains, lengths as ``scan_chains.txt``
   * - ``make handoff``
     - PASS, every view reads back

The own checks and the hand-off views ran from 03:59 to 04:31 UTC, beside the
sign-off. No SRAM clock pin is the earliest or latest ``clk_core`` sink at
``ss_100C_1v60`` any more; in r14 the channel-state macro's ``clk1`` was the
earliest, at 3.151 ns.

Before the ECO, on the routed database that r14 and r15 share
(``make clock-report-pre-eco FLOW_VARIANT=r15``), ``clk_core`` reads mean
3.436 ns and skew 0.742 ns at ``ss_100C_1v60`` (3.064 ns at
``u_pass_core/u_branch_3/u_sic_equalizer/equalized_q[10]`` to 3.806 ns), so
the tree is not closed at its own stage; the ECO's trims close it.

Stage times
-----------

ECO 51 minutes (one round, with one antenna round), finish 6 minutes, on 8
threads; sign-off 53 minutes with the own checks and hand-off views (32
minutes) beside it. ``make layout-picture FLOW_VARIANT=r15`` drew
``runs/layout.png`` from the GDS.
