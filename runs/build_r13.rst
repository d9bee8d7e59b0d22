Run r13: make signoff of 08ba44e in a clean clone
==================================================

Run ``r13`` is ``make signoff FLOW_VARIANT=r13 NUM_CORES=8`` in a fresh clone
of ``08ba44e`` with an empty build folder, started at 14:50 UTC on 26 December
2026. It is the layout of the RTL with the four reset and crossing repairs
(``f7de136``, ``9f7875b``, ``runs/rtl_resets_crossings.rst``). The flow is
that of run r12 (``c9407d5``) with one change: the post-route ECO's register
clock trim holds the registers to 0.52 ns of late arrival (was 0.62 ns). Runs
of the ``rtl`` check and trial syntheses on 3 to 4 threads ran beside it for
most of the time, so its stage times are longer than r12's.

Verdict
-------

The sign-off inside ``make signoff`` had given, when this record was
written (19:53 UTC)::

    FAIL  rtl          4 of 6 items passed, 2131 s
            fail registers: 1559 of 8236 registers' next states differ from the RTL: u_pass_core.u_pass_engine.next_use_init, ...
            fail macros: 4 of 588 macro inputs differ from the RTL: u_soft_memory.u_macro/din0[10], u_soft_memory.u_macro/din0[22], u_channel_state.u_macro/addr1[0], u_channel_state.u_macro/addr1[5]
    PASS  slack        42 of 42 items passed, 2103 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  gatesim      24 of 24 items passed, 419 s
    PASS  lvs          11 of 11 items passed, 2081 s

and PASS for design, bench, coverage, mutants, size, structure, crossings,
antenna, grid, placement, power, macros, parasitics, electrical, corners, ir,
clocks, constrained, exceptions, sdc and routing (``lock`` and ``frozen`` not
applicable). It then ended::

    PASS  drc          3 of 3 items passed, 3727 s
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 1267, recorded as 1263 (within 0.02)
            fail power_mw: 200.47, recorded as 193.23 (within 3.86)
    SIGNOFF FAIL pinite_teq (not signed off): 28 passed; failed: rtl, record; not applicable: lock, frozen, levels, faults

``record`` compares with ``runs/signoff.csv``, which still holds run r11's
figures. Figures: setup slack +0.264 ns, hold slack +0.017 ns, power
200.47 mW, cell area 1,166,800 um2, wire length 4.987 m. The own checks and
``make handoff``, which ``make signoff`` runs after the sign-off, had not
finished when this record was written, so their results are not part of it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (``c9407d5``)
     - r13 (``08ba44e``)
   * - func setup slack, ``ss_100C_1v60`` (sign-off)
     - +0.124 ns
     - +0.264 ns
   * - func setup slack before the ECO (ECO report)
     - -0.046 ns (2 endpoints)
     - +0.154 ns
   * - hold slack, ``ff_n40C_1v95`` (sign-off)
     - +0.014 ns
     - +0.017 ns
   * - hold before the ECO (ECO report, func)
     - not recorded
     - -0.083 ns, 16 endpoints, repaired by the ECO
   * - ``clk_core`` registers' late arrival before the ECO trim (ECO log)
     - 3.319 to 4.022 ns
     - 3.613 to 4.318 ns
   * - ECO register clock trim
     - 145 cells stepped or added (65 added), to 3.405 to 4.022 ns
     - 166 cells stepped or added (53 added), to 3.799 to 4.318 ns
   * - ``clk_core`` final, maximum RC: mean, skew
     - 3.419 ns, 0.636 ns
     - not run in this record
   * - power on the workload, ``tt_025C_1v80``
     - 196.3 mW (clock 52.2 mW)
     - 200.47 mW

The registers' clock arrives about 0.3 ns later than in r12 over the whole
range, before and after the trim, so the tree's mean insertion moves up
against its 3.5 ns ceiling while the trim narrows the spread. The cause of
the later arrival was not read in this run.

The rtl check
-------------

Before the layout finished, the ``rtl`` check was run alone on databases of
the repaired RTL that the flow saves before routing, each copied as
``6_final.odb`` of a variant of its own::

    signoff run signoff/pinite_teq.toml --only rtl -D variant=X -j 3 --out ...

.. list-table::
   :header-rows: 1

   * - Database
     - RTL
     - Result
   * - ``1_synth.odb`` of a placement run of ``5a15b85``
     - ``5a15b85``
     - PASS, 7 of 7 (864 s)
   * - ``3_3_place_gp.odb`` of the same run
     - ``5a15b85``
     - PASS, 7 of 7 (816 s)
   * - r13's ``1_synth.odb`` and ``3_3_place_gp.odb``
     - ``9f7875b``
     - FAIL: 1,559 of 8,236 registers and 4 SRAM inputs differ, 63 RTL and
       23 netlist registers without a partner (1,270 s on the synthesized
       database)
   * - r13's ``1_synth.odb`` with ``patience = 12``
     - ``9f7875b``
     - FAIL, the same figures (4,818 s)
   * - trial syntheses of ``9f7875b`` with one repair taken back each:
       resets on the held access and read data, ``llr_data`` without reset,
       the block assembler of ``5a15b85``
     - as named
     - FAIL, the same figures in each
   * - a trial synthesis of ``9f7875b`` with ``register_port``,
       ``register_file`` and ``pinite_teq`` of ``5a15b85`` (the repairs of
       ``llr_data`` and the block assembler kept)
     - as named
     - PASS, 7 of 7 (847 s)
   * - r13's ``6_final.odb`` (inside ``make signoff``)
     - ``08ba44e``
     - FAIL, the same figures (2,131 s)

The failing figures are those of run r1's final database
(``runs/run_r1.rst``). The trials place the trigger in the register-port
repair, and not in its held access and read data without reset: the
acknowledge synchronizer's reset from ``reg_rst_n`` and ``core_rst_n``
combined, and the ``core_cut`` flag. The only register that the check reports as
different, ``u_pass_core.u_pass_engine.next_use_init``, is loaded from
``state_valid``, which synthesis merges with ``slot_mask``, and the other
RTL registers without a partner are merged ones too (``read_gray[3]`` with
the top bit of the binary count, equal bits of the soft mapper's memory
data). On the final database ``equiv`` (the layout netlist against synthesis) and
``gatesim`` (the bench on the layout netlist) pass beside it, and the bench and
``make formal`` pass on the RTL. Why the check loses these partners, in
modules that the repair did not touch, was not found, so the ``rtl`` item is
open and not in ``signoff/pending``. The next step is to isolate which of the
two register-port changes trips it, on a synthesis alone (about 30 minutes
each).

Stage times
-----------

From the logs' timestamps, 8 threads, with the checks above beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis and floorplan
     - 4
   * - placement (with spare cells)
     - 35
   * - clock tree and shift hold
     - 9
   * - global routing, repair and shift hold
     - 62
   * - detailed routing, antenna rounds, fill
     - 67
   * - post-route ECO, 1 round (two detailed-routing retries after
       DRT-1231)
     - 68
   * - finish
     - 3
   * - sign-off
     - 69
   * - own checks and hand-off views
     - not started
