Run r14: flow and sign-off of e340a6e in a clean clone
======================================================

Run ``r14`` is ``make flow FLOW_VARIANT=r14 NUM_CORES=8`` in a fresh clone of
``e340a6e`` with an empty build folder, from 20:33 UTC on 26 December 2026 to
00:38 UTC on 27 December, followed by
``signoff run signoff/pinite_teq.toml -D variant=r14 -j 8 --out build/signoff-full --record``
and, beside the sign-off, ``make own-checks OWN_CHECKS_FINAL=1`` and
``make handoff`` on the same database. These are the three steps of
``make signoff``. They were run one by one so that the sign-off could record
its figures in ``runs/signoff.csv`` in the same run. The clone was not changed
while it ran. Trial syntheses and ``rtl`` checks ran beside it on 3 to 9
threads until the clock tree was built.

``e340a6e`` is the RTL of run r13 (``08ba44e``, the four reset and crossing
repairs) with one change in the pass engine. ``state_valid`` was an equal copy
of ``slot_mask``, since both took ``ready_mask`` on the same edge under the
same reset. The first pass's ``next_use_init`` now reads ``slot_mask`` itself,
and ``state_valid`` is gone. The flow is that of run r13.

Verdict
-------

The sign-off, with ``--record``, ended::

    PASS  rtl          7 of 7 items passed, 1592 s
    PASS  slack        42 of 42 items passed, 1650 s
    PASS  lvs          11 of 11 items passed, 1880 s
    PASS  drc          3 of 3 items passed, 3305 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pinite_teq: 29 passed; not applicable: lock, frozen, levels, faults, record

with PASS for rebuilt, design, bench, coverage, size, structure, equiv,
crossings, mutants, gatesim, antenna, placement, grid, parasitics,
electrical, corners, clocks, exceptions, constrained, sdc, power, macros, ir,
routing and goals. With ``--record`` the ``record`` check writes the run's
figures into ``runs/signoff.csv`` in place of comparing them, so this run
was not compared with run r11's figures. Figures: func setup +0.128 ns at
``ss_100C_1v60``, hold +0.008 ns at ``ff_n40C_1v95`` (both modes), shift
setup +13.107 ns, power 198.63 mW (clock 54.0 mW), 131,890 synthesized cells,
cell area 1,163,228 um2, wire length 5.015 m, 0 slew, capacitance and fanout
misses, IR drop 0.51% on VDD and 0.50% on VSS. The three mutant survivors are
those listed in ``doc/verification.rst``.

``make signoff`` would have failed at the end, on the own clock report below.

Own checks and hand-off views on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r14's final database
   * - ``reset-xcheck``
     - PASS, 5,000 core and 3,333 register cycles without an unknown control
       output
   * - ``clock-report``
     - FAIL at ``ss_100C_1v60``: ``clk_core`` mean 3.457 ns, skew 0.652 ns
       (3.151 to 3.804 ns), earliest the channel-state macro's ``clk1``,
       latest ``u_pass_core/u_combiner/combined_i[14]``; PASS at
       ``ff_n40C_1v95``: mean 1.287 ns, skew 0.219 ns; lane clocks pass at
       both corners (insertion at most 1.999 ns, skew at most 0.064 ns)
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

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (``08ba44e``)
     - r14 (``e340a6e``)
   * - ``rtl`` check on the final database
     - FAIL, 1,559 of 8,236 registers
     - PASS, 7 of 7 items
   * - func setup slack, ``ss_100C_1v60`` (sign-off)
     - +0.264 ns
     - +0.128 ns
   * - func setup slack before the ECO (ECO log)
     - +0.154 ns
     - +0.009 ns
   * - hold slack, ``ff_n40C_1v95`` (sign-off)
     - +0.017 ns
     - +0.008 ns
   * - hold before the ECO (ECO log, func)
     - -0.083 ns, 16 endpoints
     - -0.047 ns, 15 endpoints, repaired by the ECO
   * - ``clk_core`` mean insertion after balancing (tree stage log)
     - 3.843 ns
     - 3.534 ns
   * - ``clk_core`` registers' late arrival before the ECO trim (ECO log)
     - 3.613 to 4.318 ns
     - 3.217 to 3.996 ns
   * - ECO register clock trim
     - 166 cells stepped or added (53 added)
     - 164 cells stepped or added (42 added), to 3.476 to 3.996 ns
   * - ``clk_core`` final, maximum RC: mean, skew
     - not run
     - 3.457 ns, 0.652 ns
   * - power on the workload, ``tt_025C_1v80``
     - 200.47 mW
     - 198.63 mW (clock 54.0 mW)

The registers' clock arrives about 0.4 ns earlier than in r13 before the trim,
about where run r12 had it (3.319 to 4.022 ns), so the mean insertion is back
inside its 3.2 to 3.5 ns window. The skew is still over its 0.6 ns limit at the
slow corner, between the channel-state macro's read clock (3.151 ns) and the
latest registers. The ECO held the SRAM clock pins to the registers' late
arrival range as it stood before the register trim (3.247 to 3.966 ns) and
stepped none of them; the trim then raised the registers' early end to
3.476 ns. That pin's late arrival is 3.309 ns both in the ECO's session and
in the maximum-RC extraction of the final database (the clock report's
3.151 ns is the midpoint of its early and late arrival), so the range, not
the arrival, left it early. Eight SRAM clock pins end before the registers'
range in the final database. The pending row of ``signoff/pending`` carries
these figures.

The rtl check
-------------

Run r13's ``rtl`` failure was isolated on trial syntheses of the repaired
RTL (``make synth NUM_CORES=3`` in clones, each ``1_synth.odb`` copied as
``6_final.odb`` of a variant of its own, then
``signoff run signoff/pinite_teq.toml --only rtl -D variant=X -j 3``):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - ``cd0d606`` without the ``core_cut`` flag
     - FAIL, run r13's figures (1,559 of 8,235 registers, 1,574 s)
   * - ``cd0d606`` with the acknowledge synchronizer's reset from
       ``reg_rst_n`` alone (no ``core_rst_n`` term)
     - PASS, 7 of 7 (838 s)
   * - ``cd0d606`` with ``state_valid`` replaced by ``slot_mask``
       (``e340a6e``)
     - PASS, 7 of 7 (861 s)
   * - r14's ``3_place.odb`` and ``4_cts.odb``
     - PASS, 7 of 7 each (926 s and 925 s)
   * - r14's ``6_final.odb`` (the sign-off above)
     - PASS, 7 of 7 (1,592 s), 1,528 of 25,501 compare points on the
       random cycles

The combined reset trips the check, but the loss starts at ``next_use_init``,
the one register that the failing runs report as different. Its cone read
``state_valid``, which took ``ready_mask`` on the same edge as ``slot_mask``
under the same reset, so the two were always equal and synthesis merged them.
``e340a6e`` reads ``slot_mask`` there and drops ``state_valid``, which keeps
the repaired register port as it is and changes no behaviour (the bench's 12
sign-off runs and the four reset runs pass on it in a Verilator build, and
the sign-off's bench and gatesim pass on it). Why the combined reset
makes the check lose the merged partner was not found.

Stage times
-----------

From the result files' times, 8 threads, with trial runs on 3 to 9 threads
beside it until the clock tree:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis and floorplan
     - 5
   * - placement (with spare cells)
     - 48
   * - clock tree and shift hold
     - 14
   * - global routing, repair and shift hold
     - 61
   * - detailed routing, antenna rounds, fill
     - 63
   * - post-route ECO, 1 round and 1 antenna round
     - 49
   * - finish
     - 5
   * - sign-off
     - 61
   * - own checks and hand-off views, beside the sign-off
     - 36
