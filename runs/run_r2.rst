Run r2: gate copies, sizing-only repair and a slew margin of 50
===============================================================

Run ``r2`` takes the synthesized netlist of run ``r1`` again (synthesis of
the same RTL at ``14a1966`` gave a byte-identical ``1_2_yosys.v``) through
the flow of ``78a2f1a``:

- the ``clk_core`` trunk with four copies of each branch clock gate, three
  root buffers, repeaters every 1,600 um and a balancing window of 0.28 ns
  (``runs/cts_gate_copies.rst``), for the window that run ``r1`` missed;
- timing repair by sizing and buffering only, without pin swaps, gate
  cloning or buffer removal, since the rtl check lost its register partners
  after those moves in run ``r1`` (``runs/rtl_probes.rst``);
- a slew margin of 50% in every ``repair_design``, for the 38 diode pins
  over the slew limit in run ``r1``.

Placement ran at 8 threads from global placement on, the clock tree and
global routing at 8, and detailed routing and the finish stage at 12.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement (repair and detailed placement)
     - 26 min and 2 min
     - repair at a slew margin of 50%
   * - clock tree and shift hold
     - 9 min and 2 min
     - ``clk_core`` mean 3.689 ns after balancing (placement parasitics, late
       end 4.07 ns derated); setup -0.02 ns and hold +0.04 ns after a repair
       that sized 89 cells and added 14 buffers and 74 hold buffers
   * - global routing and shift hold
     - 2 h 28 min and 3 min
     - no overflow, 6.80 m of wire; ``repair_design`` took 110 min for 4,786
       slew and 17 capacitance misses (4,529 cells resized, 322 buffers);
       setup -2.045 ns before the timing repair and -0.208 ns after it
       (187 endpoints, 24 min, 3,248 cells resized, 387 buffers); 4,216
       antenna diodes and 417 jumpers; shift hold repaired with 27 buffers
   * - detailed routing
     - 54 min at 12 threads
     - 0 violations after the first call (47,809 markers in the first pass),
       4.93 m of wire; three antenna rounds added 273, 15 and 1 diodes, then
       none was left
   * - finish
     - 6 min at 12 threads
     - VDD and VSS each in one piece

Clock tree after routing
------------------------

``make clock-report`` on ``6_final.odb`` with the flow's extraction
(``6_final.spef``), with the SDC's ``buf_2`` driving cell at the port:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r1
     - Run r2
     - Specification
   * - ``clk_core`` mean insertion at ``ss_100C_1v60``
     - 3.628 ns
     - 3.499 ns
     - 3.2 to 3.5 ns
   * - ``clk_core`` skew at ``ss_100C_1v60``
     - 0.657 ns
     - 0.597 ns
     - at most 0.6 ns
   * - ``clk_core`` mean and skew at ``ff_n40C_1v95``
     - 1.445 ns, 0.284 ns
     - 1.377 ns, 0.264 ns
     -
   * - lane clocks, latest and skew at ``ss_100C_1v60``
     - 1.980 ns, 0.086 ns
     - 1.971 ns, 0.057 ns
     - 3.0 ns, 0.5 ns

The routed mean is 5.1% below the placed 3.689 ns (6.4% on run ``r1``).
Both ``clk_core`` figures meet the specification with almost no margin.
``make handoff``'s latency file, which takes an ideal edge at the port and
each pin midway between early and late arrival, reads a mean of 3.213 ns
and a skew of 0.632 ns. The port now drives four ``clkbuf_16`` inputs, so
the edge at the pin moves the figure by about 0.3 ns (on run ``r1``, with one
root, both readings were 3.628 ns).

Electrical misses before the ECO
--------------------------------

The ECO stage's report session on the routed database (``5_route.odb``
kept as ``5_route_pre_eco.odb``) found setup +0.306 ns and hold +0.013 ns
in the functional mode with no violation, and 53 pins over the 1.0 ns slew
limit. Sign-off found the same 53 at ``ss_100C_1v60`` and 39 at
``tt_025C_1v80``. The worst are the ``SCE`` pins of the sixteen clock gate
copies (1.663 ns), on the ``test_mode`` net, and antenna diodes on that net
and a few others. The gate copies were created after placement, so the
``test_mode`` net grew from four gate pins to sixteen across the core after
its last placement repair. The repairs at global routing did not bring the
net under the limit, because case analysis holds ``test_mode`` constant in
both modes and ``repair_design`` leaves a constant net alone. The ECO stage
now lifts the case analysis for its slew repair (``runs/eco_r2.rst``).

Sign-off before the ECO
-----------------------

``signoff run signoff/pinite_teq.toml -D variant=r2 -j 10 --record`` on the
files of ``d28e6a4`` (56 min), with ``signoff/pending`` holding the
electrical row of run ``r2`` and no rtl row::

    SIGNOFF OPEN pinite_teq (not signed off): 29 passed; open: electrical;
    not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - func setup +0.305 ns at ``ss_100C_1v60``
       (``u_reciprocal/recip[3]`` to ``u_branch_0`` ``norm_product[39]``),
       hold +0.013 ns at ``ff_n40C_1v95`` (a scan data pin); shift setup
       +11.34 ns, hold +0.013 ns
   * - clocks
     - clock-pin slew 83 ps at ``tt_025C_1v80``; ``clk_core`` port skew
       0.174 ns at ``ss_100C_1v60``
   * - rtl
     - 7 of 7 items, 0 differences in 64 random runs (run ``r1`` failed)
   * - ir
     - VDD 0.485% (8.73 mV), VSS 0.477%, worst near a trunk repeater at
       (1,998, 1,156) um
   * - drc, lvs, routing, antenna
     - 0 violations, 236 KLayout rules; 748,930 instances compared
   * - power
     - 192.7 mW on the workload at ``tt_025C_1v80`` (clock 49.0 mW)
   * - electrical
     - open: 53 pins over the slew limit at ``ss_100C_1v60``, 39 at
       ``tt_025C_1v80``

The own checks (``make own-checks FLOW_VARIANT=r2 OWN_CHECKS_FINAL=1``) and
``make handoff FLOW_VARIANT=r2`` passed on the same database.

After the ECO: sign-off of release 1.0
--------------------------------------

``make eco FLOW_VARIANT=r2 NUM_CORES=8`` (the ECO of ``7575eaf``, 36 min)
and ``make gds FLOW_VARIANT=r2`` (5 min) then ran on the routed database
(``runs/eco_r2.rst``), and the whole sign-off ran again on the files of
``7575eaf`` with ``signoff/pending`` empty, ``signoff run
signoff/pinite_teq.toml -D variant=r2 -j 10 --record`` (48 min,
``build/signoff-r2e``), committed as ``3252651``::

    SIGNOFF PASS pinite_teq: 30 passed; not applicable: frozen, levels,
    faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - func setup +0.302 ns at ``ss_100C_1v60`` (the same path as before
       the ECO), hold +0.0098 ns at ``ff_n40C_1v95`` (a scan data pin,
       ``u_branch_2`` ``weight_ii[17]`` to ``u_branch_0`` ``weight_iq[7]``);
       shift setup +11.34 ns, hold +0.0098 ns. The ECO's own last report
       read +0.303 ns and +0.010 ns.
   * - electrical
     - 0 pins over the slew, capacitance or fanout limits at any corner;
       worst slew 0.587 ns at an SRAM address pin at ``ss_100C_1v60``
   * - clocks
     - clock-pin slew 83 ps at ``tt_025C_1v80``; ``clk_core`` port skew
       0.173 ns at ``ss_100C_1v60``
   * - rtl
     - 7 of 7 items, 0 differences in 64 random runs
   * - ir
     - VDD 0.485% (8.73 mV), VSS 0.477%, at ``clk_core_tap_11_repeat_1``
   * - drc, lvs, routing, antenna
     - 0 violations, 236 KLayout rules; 748,926 instances, 155,926 nets
       and 284 ports compared; 4.93 m of wire
   * - power
     - 192.7 mW on the workload at ``tt_025C_1v80`` (clock 49.0 mW)

``make own-checks FLOW_VARIANT=r2 OWN_CHECKS_FINAL=1`` passed on the same
database (``clk_core`` 3.499 ns mean, 0.600 ns skew at ``ss_100C_1v60``;
1.377 ns and 0.265 ns at ``ff_n40C_1v95``; Gray-bus skew at most 1.964 ns;
16 chains of 8,223 flops shift), and so did ``make handoff FLOW_VARIANT=r2``
(10 min). The release run is recorded in ``runs/release_1_0.rst``.

Not run: detailed routing and the finish stage of run ``r2`` ran at 12
threads, where ``make flow`` pins 8, so a rebuild from a clean checkout
gives the same flow but not a bit-identical database; that rebuild (about
five hours of stages and an hour of sign-off) was not run.
