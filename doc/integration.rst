Pinite-TEQ integration
======================

Pinite-TEQ is delivered as one flat hard block, ``pinite_teq``, for the
sky130 high-density cells. It sits between the four lane receivers on its
west side and the turbo decoder on its east side, runs on a 75 MHz core
clock, takes four asynchronous lane clocks and an asynchronous register
clock, and contains ten SRAM macros. What the ports do is specified in
``doc/interface.rst``, and the clocking and reset behaviour in
``doc/specification.rst``.

The figures on this page come from release 1.0, run ``r2`` after its
post-route ECO: the routed database
``build/flow/results/sky130hd/pinite_teq/r2/6_final.odb`` (written on
25 December 2026 at 03:37 UTC), its whole sign-off (SIGNOFF PASS,
``runs/run_r2.rst`` and ``runs/release_1_0.rst``) and the views that
``make handoff FLOW_VARIANT=r2`` built from it. A figure that names run
``base`` comes from that earlier routed run (``runs/handoff_base.rst``) and
was not measured again.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from the final
routed database of the variant that you name. Nothing in that folder is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``pinite_teq.gds``
     - the routed block with the ten SRAM layouts merged in
   * - LEF
     - ``pinite_teq.lef``
     - the abstract, with every pin on its edge and layer as placed, the
       ``VDD`` and ``VSS`` pins on the met5 straps, and obstructions over the
       whole block on li1 to met5
   * - Liberty
     - ``pinite_teq_ss_100C_1v60.lib``, ``pinite_teq_tt_025C_1v80.lib``,
       ``pinite_teq_ff_n40C_1v95.lib``
     - a timing model of the block at each corner, in mode ``func``
   * - netlist
     - ``pinite_teq.v``, ``pinite_teq_pwr.v``
     - the final netlist, plain and with supply connections
   * - SPEF
     - ``pinite_teq_CORNER.spef``
     - parasitics of the routed block at each of the three corners
   * - SDC
     - ``pinite_teq_func.sdc``, ``pinite_teq_shift.sdc``
     - the block's constraints for modes ``func`` and ``shift``
   * - clock latency
     - ``pinite_teq_clock_latency.txt``
     - insertion delay and skew of every clock at each corner
   * - west pin order
     - ``pinite_teq_west_pins.csv``
     - the lane pins in order along the west edge, as committed in
       ``doc/generated/``

Each Liberty model was written by ``write_timing_model`` in an OpenROAD
session of its own, with only that corner's cell library and parasitics
loaded, so a fast model never carries the slow clock-to-output. The models
were written from ``pinite_teq_func.sdc`` without its ``set_driving_cell``,
so no arc counts a driving cell and your chip-level timing applies the real
driver. The SDC's derates (5% on cells and nets, 10% on the SRAMs) were
in force. The arcs include the block's clock insertion delay. The models list
``VDD`` and ``VSS`` as pins without arcs. The clock latencies in
``pinite_teq_clock_latency.txt`` are read with the same constraints, without
the driving cell on the clock port, so at ``ss_100C_1v60`` they are lower than
the project's clock report and sign-off, which count the SDC's driving cell:
on run ``r12`` the ``clk_core`` mean was 3.105 ns in the latency file against
3.419 ns in the clock report (``runs/build_r12.rst``).

Each model holds one clock-to-output table for each output and does not tell
the early path from the late one, so a hold check at the chip level that
reads the models can be optimistic. Time hold across the block's boundary
flat, with the netlist and the SPEF. Mode ``shift`` has no model either, so
you time scan shift the same way with ``pinite_teq_shift.sdc``.

The plain netlist leaves out fill, tap and diode cells, as the flow's own
final netlist does. The power-aware netlist keeps the diodes and the decap
cells and leaves out only fill and taps, which have no Liberty cell. The
SPEF files were extracted by OpenRCX with the kit's rules for maximum RC at
``ss_100C_1v60``, nominal RC at ``tt_025C_1v80`` and minimum RC at
``ff_n40C_1v95``, the same pairing that sign-off uses. Read the SPEF with the
power-aware netlist, because the SPEF names the antenna diodes. Against the
plain netlist, nets with a diode lose part of their network at the missing
diode (509 nets in run ``base``). On run ``r2`` the read-back found every
connected driver annotated against the power-aware netlist at all three
corners.

Outline and pins
----------------

The die is 3,541.08 um east-west by 2,224.96 um north-south, with its origin
at the south-west corner. Signals use met1 to met5 over the
whole block, so chip-level routing must go around it. The supply pins ``VDD``
and ``VSS`` are the block's horizontal met5 straps, and the section on the
power feed says how to join them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (run ``r2``, the same as run ``base``)
   * - ``laneN_*``
     - west
     - met3
     - four groups of 24 pins between y = 105.06 and 2,115.82 um
   * - ``llr_*`` and ``apr_*``
     - east
     - met3
     - ``llr_*`` going north and ``apr_*`` going south from the middle,
       y = 937.38 to 1,302.54 um
   * - ``reg_*``
     - north
     - met2
     - east half, x = 2,346.69 to 2,954.81 um
   * - ``clk_core``, ``core_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - south
     - met2
     - ``clk_core`` at x = 1,770.77 um, the reset, test and ``scan_in`` pins
       west of it and ``scan_out`` east of it, x = 1,580.33 to 1,930.39 um

Power feed
----------

The chip's grid feeds the block only at its west and east edges. Every met5
strap of ``VDD`` and ``VSS`` runs from x = 0 to x = 3,541.08 um, and you must
join each strap at both ends with a met5 strap of the chip's, 1.6 um wide and
on the same centre line. The block uses met5 for signals, so no chip strap may
cross it, and the north and south edges have no supply pins.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres
     - Straps
   * - ``VDD``
     - y = 38.08 + 27.2 k um, k = 0 to 80
     - 81
   * - ``VSS``
     - y = 24.48 + 27.2 k um, k = 0 to 80
     - 81

Sign-off computes the static IR drop with ideal supplies at exactly these 324
strap ends (x = 0.8 and 3,540.28 um), with each SRAM at 3 mW above its Liberty
power. On the routed database of run ``base``, with its grid rebuilt by the
``flow/scripts/pdn.tcl`` of ``57e9de2``, the drop was 7.04 mV (0.39%) on
``VDD`` and 7.00 mV (0.39%) on ``VSS``, against the specification's limit of
3% of 1.80 V for each rail (``runs/ir_base.rst``). It is largest in the
middle of the block, farthest from both edges, around x = 1,968 um and
y = 1,161 um. On run ``r2`` after its ECO sign-off read 8.73 mV (0.485%)
on ``VDD`` and 8.59 mV (0.477%) on ``VSS``, worst near x = 1,998 um,
y = 1,156 um, beside a ``clk_core`` trunk repeater. The chip's own drop up to
the strap ends adds to the block's,
so size the chip's grid for the share of the supply tolerance that is left
above the block.

West pin order
--------------

Each lane's pins face the two ring macros of its branch, lane 0 northmost.
Within a lane the pins run from north to south in this order, about 10.2 um
apart on the met3 tracks:

``laneN_valid``, ``laneN_marker``, ``laneN_data[19]`` down to
``laneN_data[0]``, ``laneN_rst_n``, ``laneN_clk``

.. list-table::
   :header-rows: 1

   * - Lane
     - Northmost pin (``laneN_valid``)
     - Southmost pin (``laneN_clk``)
   * - 0
     - y = 2,115.82 um
     - y = 1,885.30 um
   * - 1
     - y = 1,467.10 um
     - y = 1,237.26 um
   * - 2
     - y = 983.62 um
     - y = 753.78 um
   * - 3
     - y = 335.58 um
     - y = 105.06 um

``doc/generated/pinite_teq_west_pins.csv`` gives every pin with its lane and
the y coordinate of its centre. It is written by ``flow/scripts/pins.tcl`` in
the floorplan and copied by ``make pin-order``. Sign-off compares the
committed copy with the one that the floorplan writes.

Place each lane receiver level with its lane's group and route its outputs
to the pins in this order, so that the 24 wires of a lane run side by side
without crossing and stay clear of the other lanes. Drive each lane's data,
valid and marker from registers on that lane's own recovered clock, and send
that clock to ``laneN_clk`` of the same lane. Never swap lanes at the
boundary, because each lane feeds its own branch and ring macros. Keep the
wires short enough that the input budget below holds at the slow corner.

Clocks
------

The clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
   * - ``clk_core``
     - 75 MHz in ``func``, 25 MHz in ``shift``
     - chip clock generator
   * - ``lane0_clk`` to ``lane3_clk``
     - 24 MHz +/- 200 ppm
     - lane receiver CDRs
   * - ``reg_clk``
     - 50 MHz
     - host interface

The block's own trees give the following insertion delays, from the clock
port to every register and SRAM clock pin, each pin taken midway between its
early and late arrival (run ``r2`` after its ECO, ``make handoff``, in
``pinite_teq_clock_latency.txt``, maximum-RC parasitics at the slow corner and
minimum-RC at the fast corner, with an ideal edge at the port). Scan lockup
latches are left out.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Pins
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - ``clk_core``
     - ``ss_100C_1v60``
     - 7,351
     - 2.932
     - 3.213
     - 3.567
     - 0.634
   * - ``clk_core``
     - ``ff_n40C_1v95``
     - 7,351
     - 1.090
     - 1.192
     - 1.312
     - 0.221
   * - ``lane0_clk`` to ``lane3_clk``
     - ``ss_100C_1v60``
     - 208 each
     - 1.245
     - 1.262 to 1.308
     - 1.328
     - 0.026 to 0.063
   * - ``lane0_clk`` to ``lane3_clk``
     - ``ff_n40C_1v95``
     - 208 each
     - 0.462
     - 0.469 to 0.487
     - 0.495
     - 0.011 to 0.025
   * - ``reg_clk``
     - ``ss_100C_1v60``
     - 80
     - 0.966
     - 1.146
     - 1.235
     - 0.269
   * - ``reg_clk``
     - ``ff_n40C_1v95``
     - 80
     - 0.356
     - 0.424
     - 0.458
     - 0.102

The ``clk_core`` pin drives four ``clkbuf_16`` inputs (three trunk roots and
the root of the SRAM clock chains), so the edge that your clock driver
delivers moves the whole tree. With the ``sky130_fd_sc_hd__buf_2`` driving
cell of the SDC at the pin and the late arrival of each pin,
``make clock-report`` reads a mean of 3.499 ns and a skew of 0.600 ns at
``ss_100C_1v60`` (1.377 ns and 0.265 ns at ``ff_n40C_1v95``), which is the
specification's window of 3.2 to 3.5 ns with 0.6 ns of skew, met with no
margin to spare. The table above, with an ideal edge and each pin midway
between early and late arrival, reads 3.213 ns. Balance the decoder's
``clk_core`` tree with the block's at the edge that your driver gives, so
that the decoder's registers see the block's mean insertion at both
corners. Note that the slow-to-fast ratio of the block's tree is 2.7, so a
tree built from other cells or wire lengths will match at one corner only.

The figures above are release 1.0's database. The committed flow, rebuilt
from a clean clone, gives a different layout of the same netlist
(``runs/clean_signoff.rst``): there the latency file reads 2.904, 3.118 and
3.462 ns (earliest, mean, latest) with 0.558 ns of skew for ``clk_core`` at
``ss_100C_1v60``, 1.072, 1.158 and 1.280 ns with 0.208 ns at
``ff_n40C_1v95``, and ``make clock-report`` a mean of 3.397 ns with 0.434 ns
of skew at ``ss_100C_1v60``. Balance the decoder against the figures of the
database that is delivered, from its own ``pinite_teq_clock_latency.txt``.

The lane trees are within the 3.0 ns and 0.5 ns that the lane receivers'
budget assumes, at both corners. ``reg_clk`` has no target of its own.

Port budgets
------------

The SDC of each mode applies these budgets, counted from the mean clock
arrival at the block's port registers. An input delay is the time that your
logic takes from its register's clock edge to the pin, and an output delay
is the time that it needs from the pin to its register, setup included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``laneN_valid``, ``laneN_data``, ``laneN_marker``
     - ``func``
     - rising ``laneN_clk``
     - 2.0 and 18.0
     -
   * - ``llr_*``
     - ``func``
     - ``clk_core``
     -
     - 0.0 and 6.0
   * - ``apr_*``
     - ``func``
     - ``clk_core``
     - 0.0 and 6.7
     -
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``func``
     - ``reg_clk``
     - 0.0 and 8.0
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``func``
     - ``reg_clk``
     -
     - 0.0 and 8.0
   * - ``scan_in``, ``scan_out`` (idle)
     - ``func``
     - ``clk_core``
     - 0.0 and 10.0
     - 0.0 and 10.0
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - ``clk_core`` at 40 ns
     - 0.0 and 10.0
     - 0.0 and 10.0

Every input is timed with a ``sky130_fd_sc_hd__buf_2`` driver and every
output with a 20 fF load. A weaker driver or a larger load at the chip level
must be timed again with the block's Liberty model.

The reset ports are asynchronous. Each must reach its reset synchronizers
within 13.333 ns, and hold and removal from the port are not timed. In
``shift`` the functional inputs, ``reg_clk`` and the lane clock ports are held
at 0 by case analysis, and the functional outputs are bounded only by one
functional core period from their register's clock pin, because nothing
samples them during shift.

Resets
------

Every reset port is active low. It may be asserted at any time, asserts
asynchronously and is released inside the block through a two-flop reset
synchronizer in each domain that it clears. No port accepts a transfer while
the logic behind it is in reset. Hold each reset low for at least its
minimum length, which is three periods of the slowest clock that it must
reach.

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum length
     - Meanwhile
   * - ``core_rst_n``
     - 125 ns
     - lane words and a priori words are dropped, register requests are not
       acknowledged, every ``llr_*`` output is 0
   * - ``laneN_rst_n``
     - 125 ns
     - the other branches, the register port and the decoder links go on,
       and the blocks that branch N has not completed when the reset asserts
       are discarded
   * - ``reg_rst_n``
     - 60 ns
     - ``reg_ack`` is low and requests are ignored, but the core finishes an
       access that it has begun

The core leaves reset on the second ``clk_core`` edge after ``core_rst_n``
rises, and an a priori word sampled on either of those two edges is dropped.
The core reset also works while ``clk_core`` is stopped.

While lane N is held in reset for a long time, clear its bit in
``BRANCH_ENABLE`` so that the other three branches keep producing blocks. A
write that was under way when ``reg_rst_n`` asserted may or may not have been
performed, so read the register back if it matters.

Test mode and scan
------------------

Every functional flop is on one of 16 scan chains from ``scan_in[i]`` to
``scan_out[i]``. The spare flops of the committed flow's builds are on none. In run ``r2`` fifteen chains hold 514 flops and one holds
513 (8,223 flops, ``make scan-shift``), with 12 lockup latches (``sky130_fd_sc_hd__dlxtn_1``) where a chain
passes between clock trees. Every chain starts and ends on a ``clk_core``
flop.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
     - Timed
   * - functional
     - 0
     - 0
     - each domain on its own clock
     - yes (``func``)
   * - scan shift
     - 1
     - 1
     - every flop on ``clk_core`` at 25 MHz through the block's clock muxes
     - yes (``shift``)
   * - scan capture
     - 1
     - 0
     - every flop on ``clk_core``
     - no

Keep ``test_mode`` at 0 in functional operation. It is static and is not
timed as a signal. During shift, hold every reset port high, because each
reset synchronizer passes its port straight through while ``test_mode`` is
1, and hold the functional inputs still.

Capture is not timed as a mode of its own. Paths inside each domain are
timed in ``func``, but paths that cross between domains become synchronous
under the test clock and are timed in neither mode. Mask the flops that
capture across a crossing (the first stages of the synchronizers), and apply
capture pulses at 24 MHz or slower, because the lane domains are timed at
41.658 ns.

Spare cells
-----------

Release 1.0 has no spare cells. The committed flow adds them for metal-only
ECOs: the build of run ``r11`` holds 137 clusters, 1,644 cells, about 1% of
its logic cells. Each cluster sits in one row and
contains two ``inv_1``, two ``nand2_1``, two ``nor2_1``, one ``a21oi_1``,
one ``o21ai_1``, one ``xor2_1``, one ``mux2_1``, one ``dfrtp_1`` and one
``conb_1``. The clusters stand on a 165 um staggered grid over the
standard-cell area, with extra clusters over the register file, its error
counters and the soft mapper, and every logic cell lies within 250 um of a
cluster (216 um at most in run ``r11``; the specification's floorplan section
gives the derivation). A
``nand2_1`` drives about 250 um of met3 within the 1.0 ns slew limit at
``ss_100C_1v60``, so a spare can usually be wired to its neighbours without
a repeater.

The cells are named ``spare_<cluster>_<kind>_<n>``. The ``LO`` output of the
cluster's ``conb_1`` drives every spare input of the cluster (net
``spare_<cluster>_low``), and every spare output is open. The spare flop is
therefore held cleared, and it is on no scan chain. Every spare except the
flop is marked dont_touch, and OpenDB refuses to connect or disconnect the
pins of a dont_touch instance, so clear the mark on each spare that a patch
uses before you reconnect it. A flop that a patch uses needs a clock from
the nearest ``clk_core`` leaf buffer and its own reset, and it is not
scanned.

Estimates
---------

The kit has only a typical Liberty view of the two SRAM macros, so every
corner times them with that view and a further 10% derate. Each figure that
includes a macro's delay, timing check or pin load is therefore an estimate:

- the block's internal setup and hold through the macros, and the half-cycle
  budget from a macro's read data to its register
- the ``clk_core`` insertion and skew above, which include the 20 SRAM clock
  pins and their typical pin loads
- the SRAM power in the static IR drop, which counts each macro at 3 mW above
  its Liberty power

A timing session on the final database of run ``r2`` in mode ``func``
found no timing path from an input port to any of the 568 connected macro
inputs and none from the 640 macro outputs to an output port (the same
session found paths from the inputs and from the macros to registers), so
the port arcs of the Liberty models rest on
cell views only, apart from the clock insertion that they include.

Rebuilding the views
--------------------

Every view is rebuilt from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1

   * - View
     - Command
   * - routed database and GDS
     - ``make flow FLOW_VARIANT=r2``, about five hours (``runs/run_r2.rst``)
   * - every hand-off view in ``build/handoff/``
     - ``make handoff FLOW_VARIANT=r2``, 10 min at 2 threads on run ``r2``
   * - read-back of ``build/handoff/`` alone
     - ``make handoff-check``
   * - west pin order in ``doc/generated/``
     - ``make floorplan`` and then ``make pin-order``

``make handoff`` reads only the variant's ``6_final.odb`` and
``6_final.gds``, and stops if either is missing. It writes its logs and the
derived model constraints into ``build/handoff/work/``. At the end it reads
every view back with ``scripts/check_handoff.tcl``, which fails on any of
the following:

- a missing or empty view
- a LEF port, Liberty pin or netlist port that the port list of the RTL top
  doesn't have, or the other way round
- a LEF pin off its planned edge or layer or off the committed west pin
  order, or a LEF without obstructions on met1 to met5
- a Liberty model without setup and hold arcs from each clock to its inputs
  and a clock-to-output arc to each output, or with a clock-to-output that
  doesn't fall from the slow to the fast corner
- a netlist that doesn't link against the cell and SRAM libraries, or an
  instance of the power-aware netlist off ``VDD`` or ``VSS``
- a SPEF that leaves a connected driver unannotated, an SDC that doesn't read
  against the netlist, or a GDS without its top cell and SRAM layouts
