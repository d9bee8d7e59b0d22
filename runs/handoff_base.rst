Hand-off views of run base
==========================

``make handoff FLOW_VARIANT=base`` was run at 2 threads on the routed
database of run ``base`` (``6_final.odb`` and ``6_final.gds``, written on
24 December 2026 at 14:59 UTC), with the scripts of commit ``2a4c8dd``. It
wrote the 14 views into ``build/handoff/`` and read them back.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - abstract and both netlists, one session
     - 24 s
   * - extraction, latency and timing model, one session a corner
     - 2 min 18 s to 2 min 30 s each
   * - read-back (``make handoff-check``)
     - 2 min 48 s
   * - ``make handoff`` in all
     - 624.6 s (10 min 25 s)

Other sessions shared the machine during the run. On a quieter machine a
corner took 1 min 49 s, and an earlier ``make handoff`` without the SPEF,
GDS and SDC read-back took 366.5 s.

Each corner session read only that corner's cell library and the SRAMs'
typical views, extracted with the kit's OpenRCX rules of its RC corner and
wrote its own SPEF, latency rows and Liberty model::

    handoff: ss_100C_1v60, parasitics extracted with rules.openrcx.sky130A.max.calibre
    handoff: ss_100C_1v60   clk_core     7252    3.708    3.993    4.311    0.603    3.993
    handoff: ss_100C_1v60   lane3_clk     208    1.186    1.219    1.237    0.051    1.221
    handoff: ff_n40C_1v95   clk_core     7252    1.392    1.479    1.598    0.206    1.479
    handoff: ff_n40C_1v95   lane3_clk     208    0.440    0.455    0.463    0.023    0.455

The columns are pins, earliest, mean, latest and skew in ns, and the mean
over the registers alone. The ``clk_core`` tree misses the specification's
window of 3.2 to 3.5 ns at ``ss_100C_1v60`` by 0.49 ns, and its skew of
0.603 ns with maximum-RC parasitics is 3 ps over the 0.6 ns limit. The README
gives 0.51 ns for run ``grid1``, measured with the flow's own extraction.

Read-back
---------

The read-back passed on the views of run ``base``::

    check-handoff: netlist pinite_teq.v links: 142111 instances
    check-handoff: netlist pinite_teq_pwr.v links: 146643 instances
    check-handoff: pinite_teq_ss_100C_1v60.spef annotates every connected driver
    check-handoff: abstract pinite_teq.lef: every port on its planned edge and layer
    check-handoff: abstract pinite_teq.lef: 96 west pins compared with the committed order
    check-handoff: pinite_teq.gds reads: top cell pinite_teq, SRAM layouts 2 of 2
    check-handoff: pinite_teq_ff_n40C_1v95.lib: every clocked input has setup and hold arcs and every output a clock-to-output arc
    check-handoff: clk_core to llr_valid at the smallest load: 5.40492 ns, 2.97797 ns, 1.96294 ns (ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)
    check-handoff: PASS, every view in /work/main/build/handoff reads back

Each model has 195 setup, 181 hold and 87 clock-to-output arcs. A separate
timing session on the ``ss_100C_1v60`` parasitics found no path from an
input port to an SRAM pin and none from an SRAM to an output port, so the
port arcs do not rest on the SRAMs' typical view.

The first SPEF read-back used the plain netlist and reported 509 partially
annotated drivers, with warnings such as::

    [WARNING STA-1648] pinite_teq_ss_100C_1v60.spef line 895510, instance ANTENNA_1372:DIODE not found.

The SPEF names the antenna diodes, which the plain netlist leaves out, so the
networks of those nets broke off at the diode. The check now reads the SPEF
against the power-aware netlist, which keeps the diodes. The 6,490 drivers
that stay unannotated are outputs without a load (unused ``Q_N`` pins, the
clock tree's dummy loads, unused SRAM outputs and tie cells) and the two
supply ports, and the check requires exactly that number.

.. list-table::
   :header-rows: 1

   * - SPEF read against
     - Unannotated drivers
     - Partially annotated drivers
   * - plain netlist
     - 6,488
     - 509
   * - power-aware netlist
     - 6,490 (6,488 without a load, 2 supply ports)
     - 0

Damaged views
-------------

The read-back was run on a copy of ``build/handoff/`` with three views
damaged (``make handoff-check HANDOFF=build/h2/damaged``), and on a second
copy with a port renamed in the LEF and in the fast model. Make stopped
with ``Error 1`` in both cases.

.. list-table::
   :header-rows: 1

   * - Damage
     - Lines of the check
   * - LEF without pin ``lane2_data[7]``
     - ``abstract pinite_teq.lef has no port lane2_data[7]`` and ``west pin
       order names lane2_data[7], which pinite_teq.lef does not place``
   * - slow model without the timing groups of ``apr_data[3]`` and
       ``reg_ack``
     - ``no setup arc from clk_core to apr_data[3]``, ``no hold arc from
       clk_core to apr_data[3]``, ``no clock-to-output arc from reg_clk to
       reg_ack``
   * - one ``nand2_1`` in the netlist renamed ``nand2_9``
     - ``netlist pinite_teq.v does not link: ORD-2013``
   * - ``lane2_data[7]`` renamed ``lane2_data[20]`` in the LEF
     - ``has no port lane2_data[7]`` and ``has port lane2_data[20], which the
       RTL top does not have``
   * - ``apr_first`` renamed ``apr_second`` in the fast model
     - ``has no port apr_first`` and ``has port apr_second, which the RTL top
       does not have``

Open and unchecked
------------------

- The ``[[rebuilt]]`` entry for the west pin order fails, because the
  committed copy starts with the generated-file line that ``make pin-order``
  adds and the floorplan's file does not. The 96 rows are equal. Sign-off
  refused to run in the checkout (``SIGNOFF ERROR: there are two lists of
  open items, tb/pending and signoff/pending; keep one``), so this was seen
  with ``signoff run --only rebuilt`` in a copy of the checkout without
  ``tb/pending``.
- Each model holds one clock-to-output table for each output, so early and
  late paths are not told apart. Time hold at the chip level flat, with the
  netlist and the SPEF, before you rely on the models for it.
- The models were not compared with flat timing of the block, and mode
  ``shift`` has no model.
- The GDS was read for its top cell and SRAM layouts only. DRC and LVS are
  sign-off's.
- ``write_timing_model`` lists ``VDD`` and ``VSS`` as input pins without
  arcs, and the check accepts them as the supplies.
