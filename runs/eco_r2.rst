Post-route ECO on run r2
========================

The ECO stage (``make eco FLOW_VARIANT=r2 NUM_CORES=8``, the files of
``flow/eco.mk`` and ``flow/scripts/eco*.tcl`` at the commit that adds this
record) ran on ``5_route_pre_eco.odb`` of run ``r2``, the database that
detailed routing left, and ``make gds`` then ran the finish stage on its
result. The ECO took 36 minutes and the finish stage 5 minutes, at 8 threads.

Cause and fix
-------------

Run ``r2``'s sign-off found 53 pins over the 1.0 ns slew limit at
``ss_100C_1v60`` (the ECO session's own extraction). 39 loads read 1.63 to
1.66 ns: the ``SCE`` pins of the sixteen branch clock gate copies, 22 antenna
diodes and the input of the repeater ``wire41051``, on the ``test_mode``
branch that ``wire41052`` drives (its output read 1.546 ns). The other 13
were an SRAM data input (1.170 ns) and diode nets at 1.01 to 1.09 ns. The
gate copies, which the clock tree stage adds, spread that net's loads over
the core after the placement repair that buffered ``test_mode``.

Both modes hold ``test_mode`` by case analysis, and ``repair_design`` leaves
a net with a constant value as it is, so neither global-route repair nor the
first form of the ECO would touch it. The placement stage already lifts the
case analysis for the same reason (``flow/scripts/pre_resize.tcl``). The ECO's
functional session now lifts it on ``test_mode`` (and on ``scan_en``, which
the functional constraints also hold in their sign-off form) for
``repair_design`` only, and sets it again before the timing repair.

The functional session found 8 slew and 2 capacitance violations by net,
resized 7 cells and added 6 buffers on 6 nets. 22 nets changed and the
wires of 16 were removed; the shift session changed nothing. Detailed
routing routed them in its first session (7 violations after the first
pass, 0 from the third), and one antenna round added one diode and routed
with 0 violations. No ``DRT-1231`` stop occurred.

Figures
-------

From the stage's own sessions (OpenSTA on OpenRCX extraction, maximum RC at
the slow corner and minimum RC at the fast corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run r2 routed)
     - After the ECO's routing
   * - Functional setup at ``ss_100C_1v60``
     - +0.306 ns
     - +0.303 ns
   * - Functional hold at ``ff_n40C_1v95``
     - +0.013 ns
     - +0.010 ns
   * - Shift setup and hold
     - +11.342 ns, +0.013 ns
     - +11.342 ns, +0.010 ns
   * - Pins over the slew limit
     - 53
     - 0
   * - Pins over the capacitance limit
     - 0
     - 0

Sign-off and own checks of the result
-------------------------------------

See ``runs/run_r2.rst`` for the whole sign-off of the final database
(``build/signoff-r2e``), the own checks and ``make handoff``.
