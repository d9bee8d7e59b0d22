Post-route ECO on a copy of run r1
==================================

Run ``r1e`` is a copy of run ``r1`` up to detailed routing, with
``5_route_pre_eco.odb`` as the ECO's input. The ECO stage of ``8d5dffa``
(``flow/eco.mk``, ``flow/scripts/eco.tcl``, ``eco_route.tcl`` and
``eco_free_pin.tcl``) ran on it at 4 threads.

Cause and fix
-------------

Run ``r1``'s sign-off found 38 pins over the 1.0 ns slew limit, all on nets
where the detailed router's antenna repair had added diodes after the last
repair of the flow. The ECO's own extraction also shows 10 functional hold
misses at ``ff_n40C_1v95`` (-0.072 ns) that sign-off, which times one corner
at a time, did not report.

The functional session resized 23 cells, added 2 buffers on 9 nets and 10
hold buffers, which left 78 nets to route. The first routing session
stopped after 15 minutes with ``DRT-1231`` on the reset pin of
``u_pass_core/u_branch_3/u_channel_estimator/held_i[29]``, a cell and net
that the repair had not touched, and no cell the repair changed lies within
20 um of it. ``eco_free_pin.tcl`` removed the wires of the 39 nets on and
around that cell, and the second session routed with 0 violations in 24
minutes, repaired antennas in one round (0 violations left) and filled, 48
minutes in all.

Figures
-------

From the stage's own sessions (OpenSTA on OpenRCX extraction, maximum RC at
the slow corner and minimum RC at the fast corner), functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run r1 routed)
     - Repaired (estimated)
     - After routing
   * - Setup at ``ss_100C_1v60``
     - +0.247 ns
     - +0.236 ns
     - +0.234 ns
   * - Hold at ``ff_n40C_1v95``
     - -0.072 ns (10 endpoints)
     - +0.002 ns
     - +0.001 ns
   * - Pins over the slew limit
     - 38
     - 0
     - 0
   * - Pins over the capacitance limit
     - 0
     - 0
     - 0

Shift mode after routing: setup and hold met, with no hold repair needed.

Sign-off of the result
----------------------

The finish stage ran on the ECO database, its trunk nets were renamed as for
run ``r1`` (``runs/r1/rename_clock_nets.tcl``), and the timing group of
sign-off ran on it (``signoff run
signoff/pinite_teq.toml --only timing -D variant=r1e``, 22 min at 3 jobs).
Parasitics, slack (42 of 42), corners, sdc and exceptions pass. Electrical
passes every item, 0 pins over the slew limit at every corner and mode, and
fails only on the pending row of run ``r1`` that no longer covers a miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO session
     - Sign-off
   * - Functional hold at ``ff_n40C_1v95``
     - +0.001 ns
     - +0.0055 ns (``u_block_buffer_2`` SRAM ``din0[2]``)
   * - Functional setup at ``ss_100C_1v60``
     - +0.234 ns (``u_combiner/combined_q[2]``)
     - +0.088 ns (``scan_in[5]`` to ``u_branch_3/sample[8]`` SCD)
   * - Pins over the slew limit
     - 0
     - 0

Hold agrees within 5 ps. Sign-off's worst setup path starts at the
``scan_in[5]`` port, whose budget sign-off takes from the shift budgets that
``[[timing.port]]`` gives the idle scan ports, not from the functional SDC's
input delay that the ECO session reads. The ECO's worst register path,
+0.234 ns, is not named in sign-off's report, so the setup figures were not
compared path for path.
