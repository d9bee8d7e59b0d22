Run r1: the frozen design with the closure fixes, synthesis to GDS
==================================================================

Run ``r1`` is ``make synth floorplan place`` from commit ``88f6c25`` (RTL of
``3e3e77a``) and then the clock tree, global and detailed routing and the
finish stage with the hooks of ``e3e3afa`` to ``9cd413c``, all at 8 threads.
It carries every fix that was ready before its stages ran:

- the assembler's register stage on the ring-writer reports (``72c1b63``) and
  the pass engine's register ahead of the ring read address (``3e3e77a``),
  for the two worst setup paths of run grid1;
- the die outline of RTL freeze taken from ``flow/config.mk`` (``953f6cd``);
- chains that start and end next to their scan ports (``9a5fc24``);
- repair margins of 40% on slew and 25% on capacitance (``06b1736``);
- met5 straps out to the west and east die edges (``57e9de2``);
- the ``clk_core`` trunk to regional taps and the clock-pin slew leaves
  (``e3e3afa``, ``373414d``), with regions of more than 420 sinks split in
  two (``e41e507`` holds that change; it ran on r1 before being committed).

The post-route ECO stage (``make eco``) did not run on r1 itself, because its
first detailed routing and antenna rounds take about an hour. It runs on a
copy as run ``r1e``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3 min
     - 132,195 cells
   * - floorplan
     - 1 min
     - die 3,541.08 x 2,224.96 um, 46.02% (``make check-floorplan``: 92 of
       92 pass)
   * - placement
     - 24 min (repair 13 min)
     - setup -0.83 ns with ideal clocks, all on the combiner's ``recip`` to
       ``estimate`` paths; no scan or assembler path in the worst 30
   * - clock tree and shift hold
     - 7 min and 2 min
     - ``clk_core`` mean 3.876 ns after balancing (placement parasitics);
       setup -0.04 ns, hold +0.05 ns in both modes
   * - global routing and shift hold
     - 39 min
     - no overflow, 6.74 m of wire; setup -1.95 ns before repair and
       -0.428 ns after it (TNS -33.5 ns, 248 endpoints); 480 jumpers and the
       antenna diodes
   * - detailed routing
     - 75 min
     - 0 violations after the first call; three antenna rounds added 360, 27
       and 13 diodes, then none was left
   * - finish
     - 7 min
     - VDD and VSS each in one piece (``PSM-0040``)

Detailed routing started at -0.43 ns of setup on global-route parasitics,
outside the 0.2 ns that the flow aims for, because there was no time for
another placement. Extracted with the kit's maximum RC rules, the routed
database then read +0.247 ns of functional setup at ``ss_100C_1v60`` and
-0.072 ns of hold at ``ff_n40C_1v95`` on 10 endpoints (first report session
of the ECO on run r1e).

Clock net names
---------------

The first sign-off of r1 stopped in its netlist reader::

    ERROR: Cannot add cell `\clk_core_gate_0_drive' because a signal with the
    same name was already created

The trunk script named each net after its driving buffer.
``runs/r1/rename_clock_nets.tcl`` renamed the 137 such nets of r1's
``6_final.odb`` (suffix ``_net``) and wrote ``6_final.v`` and ``6_final.spef``
again. The GDS does not carry net names and was kept. From ``e41e507`` on,
``flow/scripts/clock_trunk.tcl`` gives the nets these names itself. A flow
with that script has not been run to the end.

Sign-off
--------

``signoff run signoff/pinite_teq.toml -D variant=r1 -j 8 --record`` took
51 minutes (``build/signoff-r1``). The verdict was SIGNOFF FAIL::

    SIGNOFF FAIL pinite_teq (not signed off): 21 passed; failed: rtl, crossings,
    macros, grid, ir, lvs, slack, clocks; open: electrical

Crossings, macros, grid, IR, LVS, slack and clocks failed only on their
pending rows of run grid1, which no longer covered a failure and were
removed. Against run grid1:

.. list-table::
   :header-rows: 1

   * - Check
     - Run grid1
     - Run r1
   * - func setup, ss
     - -0.622 ns on 12 endpoints
     - +0.085 ns (``scan_in[5]`` to a ``SCD`` pin)
   * - hold, ff
     - +0.049 ns
     - +0.006 ns (``pin_data[2]`` to an SRAM ``din0``)
   * - clock-pin slew, tt
     - 263 ps, 2,374 pins over 150 ps
     - 86 ps, none over
   * - electrical slew, ss
     - 680 pins over 1.0 ns, worst 1.565 ns
     - 38 pins over, worst 1.123 ns
   * - SRAM output capacitance
     - ``dout0[10]`` 33.7 fF against 27.6 fF
     - no pin over
   * - crossings, macros, grid, LVS
     - SRAM supplies off the grid, two first stages on lockups
     - pass
   * - static IR drop
     - not measured
     - VDD 0.460%, VSS 0.450% (8.27 mV worst, at ``clk_core_tap_3``)
   * - DRC, routing, antennas
     - pass
     - pass

The ``rtl`` check reported 1,559 of 8,229 registers and 4 macro inputs
unmatched, with an empty log from its ABC run, while ``equiv`` and
``gatesim`` (the bench on the layout netlist) passed. The check ran while
the ECO run, the own checks and the hand-off views shared the machine. Run
again alone (``build/signoff-r1-rtl``, 1,531 s) it gave the same figures,
with 63 RTL registers and 23 netlist registers without a partner (for
example ``u_lane_fifo_3.read_gray[3]`` and
``u_pass_core.u_energy_unit.u_reciprocal._1063_``), so the miss is not an
effect of the load. Its cause is not found.

Own checks
----------

``make own-checks FLOW_VARIANT=r1 OWN_CHECKS_FINAL=1`` on ``6_final.odb``
with ``6_final.spef``: reset-xcheck, gray-skew, elastic-figures and
scan-shift pass. clock-report fails at ``ss_100C_1v60``::

    clk_core     7331    3.249    3.906    3.628    0.657  MISS skew above 0.6
    lane3_clk     208    1.894    1.980    1.967    0.086  pass

and passes at ``ff_n40C_1v95`` (``clk_core`` 1.445 ns mean, 0.284 ns skew).
The placed figure after balancing was 3.876 ns, so extraction took off 6%,
not the 9% that the tree's target assumed.

ECO on a copy
-------------

``make eco FLOW_VARIANT=r1e`` repaired the functional mode (setup +0.181 ns,
hold +0.050 ns, no slew or capacitance violation with estimated parasitics
for 140 changed nets) and shift hold, then stopped in detailed routing::

    Error: eco.tcl, 186 DRT-1231

This is the pin-access stop that ``signoff help closing`` describes for an
ECO's detailed route. No ECO database was written, so the electrical misses
of r1 stand.

Not run: the ECO to the end, ``make handoff``'s read-back passing (it fails
on partly annotated drivers, see ``signoff/pending``), the release run.
