Run s1: spares, side-root landing buffers, soft mapper blockages and antenna rounds
===================================================================================

Run ``s1`` tried the changes for the spare cells, the clock tree, functional
setup and the routing time on the frozen netlist. It started from the
synthesis and first floorplan stage of the clean rebuild of run r2, which the
committed flow builds unchanged, and ran every later stage at 8 threads, with
another build beside it from global routing on. The commits are ``f78106a``
to ``80ebcf3``. Its spare cells came from the script of ``f852ee5``; the
coverage change of ``80ebcf3`` was tried on its databases in a session of its
own.

What was read on the clean rebuild
----------------------------------

Three readings of the rebuild's routed database set the changes:

- The hop ``clk_core_sram_15_repeat_1_net`` ran 1,282 um on met1 in its
  routed guide, which the antenna repair's reroute had put there, and reached
  1.27 ns of slew. It ended on a delay cell, whose gate area (0.213 um2) is a
  quarter of a ``clkbuf_16``'s, and carried 22 diodes. Hops of 1,000 um on
  met3 and met4 read 0.30 ns; 1,500 um read 0.35 to 0.47 ns.
- The worst functional stage, ``u_soft_mapper`` mean to square, was 6.60 ns
  of gates and 3.76 ns of buffers. Its nets ran round the west side of the
  soft-symbol macro, 1.9 to 2.5 times their Manhattan length
  (``place31540/X``: 588 um Manhattan, 1,126 um routed, 0.11 to 0.24 pF).
  The placement estimate of the same path was 1.29 ns better than the
  extraction.
- Detailed routing ran five antenna rounds (81.5 min in all, 33 of them in
  pin access). The router had left out 15 of 23 global-route jumpers on
  unchanged guides, and ``din0[14]`` of a ring macro, 382 um of met5 on a
  0.06 um2 gate, failed in every round.

Changes and what they gave
--------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Result in run s1
   * - soft mapper held in an inclusive region south of the macro
     - global placement diverged (``GPL-0305``), since the placer counts every
       fixed cell of the core into the region's area, as run ``fence1`` had
       shown; replaced by soft blockages north and west of the macro
   * - soft blockages north and west of the soft-symbol macro
     - soft mapper placed at 2,838 to 3,411 um by 1,277 to 1,685 um, south of
       the macro; routed functional setup before the ECO +0.170 ns (rebuild:
       -0.333 ns with the same extraction rules)
   * - spare clusters after global placement
     - 112 clusters; ``make check-floorplan`` on the placed database failed
       the reach (412 um at (849, 951) um, a repair buffer in the column gap
       of the buffer block); the script now covers the whole standard-cell
       area, which gave 137 clusters and 216 um on the same databases
   * - landing buffers and 1,200 um hops on the side-root chains
     - the ECO split no clock net and stepped no SRAM clock delay cell
   * - buf_6 at SRAM inputs more than 200 um from their driver
     - 197 inputs buffered
   * - diodes only at global routing, antenna rounds reusing pin access
     - 9 nets left after global routing, 2 rounds after detailed routing,
       0 antenna violations; detailed routing 37 min (81.5 min before)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
     - Result
   * - floorplan macros and global placement
     - 7 min
     - 112 spare clusters, every logic cell within 214.5 um
   * - placement repair and detailed placement
     - 15.5 min
     -
   * - clock tree
     - 6 min
     - ``clk_core`` mean 3.546 ns, skew 0.440 ns on placement estimates
   * - global routing
     - 28.6 min
     - setup -0.323 ns on the global-route estimate, 6,804 diodes
   * - detailed routing
     - 37.1 min
     - 0 violations, 0 antenna violations after 2 rounds
   * - ECO, one round
     - 33 min
     - 72 nets changed; func setup +0.227 ns, hold +0.024 ns at
       ``ff_n40C_1v95``, shift setup +11.242 ns, no slew or capacitance miss

The routed database before the ECO, extracted with the kit's maximum and
minimum RC rules (``make clock-report-pre-eco``), read:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Skew
   * - ``clk_core``
     - ``ss_100C_1v60``
     - 3.460 ns
     - 0.607 ns (limit 0.6)
   * - ``clk_core``
     - ``ff_n40C_1v95``
     - 1.281 ns
     - 0.243 ns

The earliest ``clk_core`` pin was ``u_pass_engine`` ``cs_wr_data[4]`` at
3.175 ns and the latest ``u_lane_fifo_0`` ``overflow_toggle_seen`` at
3.782 ns, behind the trunk hop ``clk_core_tap_0_drive_net``. That hop ends
in a ``clkbuf_16`` and carries no diode, but its route runs 497 um on met2
and 126 um on met1 (0.759 ns of slew at the next repeater), although global
routing is given met3 to met5 for clock nets. Several drive nets at the
south pin show the same in the first global route, before any antenna
repair; why the global router gives them the lower layers was not found.

Before the ECO, 71 pins were over the slew limit, all on the ``test_mode``
net to the clock gate copies and its diodes (1.605 ns), which the flow's
repair leaves alone under case analysis. The ECO repairs them, as in run r2.

After the ECO
-------------

The finish stage wrote the GDS, and the whole sign-off of run s1's final
database (``signoff run -D variant=s1 -j 6``, 40 min beside another build)
passed every check but ``record``::

    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 1269, recorded as 1229 (within 0.02)
    SIGNOFF FAIL pinite_teq (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

``runs/signoff.csv`` then held the clean rebuild's figures. ``make
clock-report`` on the final database with ``6_final.spef`` passed:
``clk_core`` mean 3.347 ns and skew 0.526 ns at ``ss_100C_1v60``, 1.324 ns
and 0.291 ns at ``ff_n40C_1v95``. The other own checks and ``make handoff``
were not run on run s1.
