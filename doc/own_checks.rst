Pinite-TEQ own checks
=====================

Pinite-TEQ is signed off by ``signoff`` together with five short checks of
the project's own. They cover the targets that ``signoff`` does not measure:
the unknown state of the outputs after reset, the clock-tree insertion delay
and skew, the bit-to-bit skew of the eight Gray pointer buses, the
elastic-buffer figures of the sustained workloads, and the scan shift through
every chain. None of them repeats a check that ``signoff`` makes.

You run all five with ``make own-checks``, which runs every check, prints each
one's progress and fails at the end if any check failed. Each check also has a
target of its own. The outputs go to ``build/own-checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Tool
     - Input
     - Limit
   * - ``reset-xcheck``
     - ``scripts/reset_xcheck.sh``, bench ``tests/xcheck/xcheck_tb.sv``
     - Icarus Verilog
     - RTL
     - no unknown control output after reset
   * - ``clock-report``
     - ``scripts/clock_report.tcl``
     - OpenROAD
     - database after clock tree synthesis
     - ``clk_core`` mean insertion 3.2 to 3.5 ns at ``ss_100C_1v60``, skew
       0.6 ns; lane clocks insertion 3.0 ns, skew 0.5 ns
   * - ``gray-skew``
     - ``scripts/gray_skew.tcl``
     - OpenROAD
     - database after clock tree synthesis
     - 3.0 ns on every bus at both corners
   * - ``elastic-figures``
     - ``scripts/elastic_figures.py``
     - Verilator
     - RTL and testbench
     - no overflow or underflow, every figure present, ``BENCH PASS``
   * - ``scan-shift``
     - ``scripts/scan_shift.sh``, bench ``tests/scan/scan_tb.sv``
     - Icarus Verilog
     - netlist after scan insertion
     - all 16 chains shift, none of length 0

The clock and Gray-bus targets take the latest of ``6_final.odb``,
``5_route.odb`` and ``4_cts.odb`` in the flow results. A final database is
extracted first for each corner by ``scripts/extract_corners.tcl`` with the
kit's OpenRCX rules, maximum RC for the slow corner and minimum RC for the fast
one, as sign-off and the hand-off views pair them, into
``build/own-checks/parasitics/`` (``make own-checks-parasitics``, run again
only when the database differs from the one extracted last). Up to commit
``4b7cc0a`` these targets read the flow's ``6_final.spef``, which the platform's
``rcx_patterns.rules`` give; on the database of run ``r11e`` that read
``clk_core`` at ``ss_100C_1v60`` as mean 3.440 ns and skew 0.571 ns (pass),
where the maximum-RC extraction gives mean 3.551 ns and skew 0.635 ns (miss).
You can name another database with
``OWN_CHECKS_ODB=...`` and another SPEF with ``OWN_CHECKS_SPEF=...``; the
word ``CORNER`` in that path stands for ``slow`` or ``fast``, for a SPEF of
each corner. ``make clock-report-pre-eco`` reports the routed database before
the post-route ECO, ``5_route_pre_eco.odb``, on the ECO's own extraction of
each corner with the kit's maximum and minimum RC rules. Each corner is read
in an OpenROAD session of its own, with the kit's Liberty of that corner and
the typical SRAM view, so every figure that rests on a macro is an estimate.

Four-state reset simulation
---------------------------

The script compiles the package, every file in ``rtl/``, the kit's SRAM
models and the kit's cell models (``primitives.v`` and ``sky130_fd_sc_hd.v``
with ``-DFUNCTIONAL -DUNIT_DELAY=#0``) with ``iverilog -g2012``, and runs its
own bench. The SRAM models are copied at run time into the build folder with
a timescale, with ``VERBOSE`` off, and with the memory array declared ahead of
the blocks that print it, which Icarus cannot bind otherwise.

Every input starts unknown. At 20 ns the bench drives the data inputs to
defined values and asserts every reset, releases ``reg_rst_n`` after 60 ns and
the core and lane resets after 125 ns, which are the minimum lengths of the
specification. The clocks run at their constraint periods, with the four lane
clocks spread over +/-200 ppm. After the release the lanes send a word every
cycle with a marker every 256 words, the bench answers every pass that is not
a block's last with 256 a priori words, and a host makes four-phase register
reads and writes. By default the run checks 5,000 core cycles after the
release, which covers the first passes.

From the first falling ``clk_core`` edge after the release, the bench checks
in every cycle that these outputs are neither X nor Z:

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
   * - ``llr_valid``, ``llr_first``, ``llr_block``, ``llr_pass``,
       ``llr_last_pass``, ``scan_out``
     - at every falling ``clk_core`` edge
   * - ``llr_data``
     - while ``llr_valid`` is high
   * - ``reg_ack``
     - at every falling ``reg_clk`` edge
   * - ``reg_rdata``
     - while ``reg_ack`` is high

The script fails on any unknown, on a compile error, on a missing file and on
a simulation that does not print its end marker. The options
``--skip-reset NAME`` (``core``, ``lane0`` to ``lane3``, ``reg``) and
``--replace rtl/FILE=PATH`` keep one reset from being applied or swap in a
patched copy of one RTL file for a bad-input run.

The check does not cover resets in mid-traffic, resets of one domain alone or
releases in every cycle of a pointer transfer, which the testbench runs.
``scan_out`` is tied low in the RTL, so its check means something only once
the check is run on a netlist.

Clock tree report
-----------------

The script reads the database, the functional constraints with the tree
marked as built, and the SPEF if one is given, or else estimates parasitics
from placement after the clocks are propagated (clock nets are left out of
the estimate while clocks are ideal). The sinks are the clock pins of every
register and the ``clk0`` and ``clk1`` pins of all ten SRAMs. The scan
lockup latches are counted and left out, because each one holds shift data
between two trees and is open while its clock is low. Each sink's
arrival is taken midway between its early and late arrival, so that the
symmetric 5% derate does not count as skew. The script prints, for every
clock, the number of sinks, the smallest, largest and mean arrival and the
skew (largest less smallest), with the earliest and latest sink.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
   * - ``clk_core``
     - mean between 3.2 and 3.5 ns at ``ss_100C_1v60``, at most 3.5 ns at
       ``ff_n40C_1v95``
     - at most 0.6 ns at both corners
   * - ``lane0_clk`` to ``lane3_clk``
     - largest at most 3.0 ns
     - at most 0.5 ns at both corners
   * - ``reg_clk``
     - reported only
     - reported only

The script then walks each clock tree from its port through buffers,
inverters, muxes and clock gates to the sinks and reports the largest slew
of every pin on the way. It judges the slew only against a
``set_max_transition -clock_path`` limit of the constraints as read (written
out with ``write_sdc``). The current constraints set none, so the largest
slew is only printed, and the design-wide 1.0 ns limit is left to
``signoff``.

The script fails on any miss, on a database without clock buffers, on a
clock without sinks, on a sink reached by two clocks in ``func``, on a
missing file and on a pin without an arrival or a slew. Mode ``shift`` is not
reported.

Gray-bus skew
-------------

The eight buses are the 4-bit write pointer of each lane elastic buffer
(``laneN_clk`` into ``clk_core``) and its read pointer (``clk_core`` into
``laneN_clk``). The script finds the first synchronizer stage of every bit by
its name (``u_lane_fifo_N``, ``u_write_pointer_sync`` or
``u_read_pointer_sync``, ``first_stage`` and the bit), matched loosely so that
flattened or escaped names are found too, and fails if a bus does not have
exactly four bits. It takes each bit's launch flop from the timed path to the
D pin and checks its name and both clocks. Synthesis merges the top Gray bit
with the top bit of the binary count, which holds the same value, so a launch
flop named ``write_binary[3]`` or ``read_binary[3]`` is accepted for bit 3.

For every bit the table gives the launch flop, its clock arrival, the delay
from its clock pin to the D pin (clock-to-Q and wire, early and late) and the
late arrival at the D pin. The skew of a bus is the latest late arrival at a D
pin less the earliest early arrival, both counted from the clock source, so
the launch clock arrival of each bit is included and the 5% derate widens the
figure. The late arrivals alone are printed beside it. The script fails on a
skew above 3.0 ns, on a D pin reached before its launch clock, on a database
without clock buffers, and on any pin or path that it cannot find.

Elastic-buffer figures
----------------------

The script builds the testbench with Verilator as the bench entry of
``design.json`` describes it (``--binary --timing --timescale 1ns/1ps``, the
package first, every RTL file, the kit's SRAM and cell models with
``-DFUNCTIONAL``), runs ``+test=workload`` and ``+test=workload_slow``, and
reads these lines from each log:

.. list-table::
   :header-rows: 1

   * - Line
     - Figures
   * - ``LANE_N overflows X high-water Y``
     - overflows and high-water fill of each lane
   * - ``FIGURE lane_overflows``, ``FIGURE lane_high_water``
     - total overflows and largest high-water fill
   * - ``RING_MIN_SPARE N``
     - smallest spare ring distance
   * - ``RING_OVERFLOWS = N as expected``
     - ring overflows
   * - ``BLOCK_PERIOD N``
     - lane-limited block period, printed only

It prints the figures of both runs in one table and fails on any overflow,
on a line that reports an underflow, on a missing figure, and on a run whose
last line is not ``BENCH PASS``. The elastic buffer has no underflow counter,
because the core reads only words that the synchronized write pointer shows,
so no underflow figure exists to read. The option ``--logs A B`` judges two
given logs instead of building and running the testbench. The high-water
bound of 5 is checked by the testbench itself.

Scan shift simulation
---------------------

The script simulates ``6_final.v``, or, before the flow has written it, a
netlist that it writes with OpenROAD from the latest database after scan
insertion (``5_route``, ``4_cts``, ``3_place`` or ``2_floorplan``). It
compiles the netlist with the kit's cell models and the SRAM models, with
``-DUNIT_DELAY=#1`` so that every flop and latch switches 1 ns after its
clock and the zero-delay clock buffers cannot race the shifted data.

The bench holds ``test_mode``, ``scan_en`` and every reset port at 1 and the
functional inputs at 0, runs ``clk_core`` at 40 ns and drives the repeating
pattern 0011 into all 16 ``scan_in`` ports. By default it shifts for twice the
flop count divided by 16, plus 64 cycles. Every flop starts unknown, so the
length of a chain is the number of cycles until its ``scan_out`` is known.
From then on the output must follow the input pattern delayed by exactly that
length in every cycle.

A chain fails with ``no scan chain found on scan_outN`` when its output stays
unknown, stays constant or leaves the pattern, and with ``length 0`` when it
follows ``scan_in`` without a flop. With ``--expect FILE`` (lines of chain
number and length) the measured lengths are compared with the flow's.
``make scan-shift`` passes the flow's ``scan_chains.txt`` of the variant, so
a missing chain report fails the check. On the release database of run
``r2`` every measured length matched the report (fifteen chains of 514 and
one of 513), run after the release commit. Capture with ``scan_en`` at 0 is
not simulated.

Seen failing
------------

Each check was run once on a bad input and failed as shown. The RTL does not
elaborate in Icarus yet (see below), so the first two ``reset-xcheck`` runs
used, besides the bad input, a copy of ``block_assembler.sv`` in the build
folder in which each ``slot_mask[youngest_slot][b]`` and
``slot_start[youngest_slot][b]`` was written as a select between the two
slots. With that copy alone, 1,500 cycles passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``reset-xcheck``
     - ``--skip-reset core``, 1,500 cycles
     - ``llr_valid``, ``llr_first``, ``llr_block``, ``llr_pass`` and
       ``llr_last_pass`` unknown in all 1,500 checks, ``reg_rdata`` in 245
   * - ``reset-xcheck``
     - a copy of ``register_port.sv`` in the build folder without the reset
       of ``reg_ack``
     - ``reg_ack unknown in 1000 checks``
   * - ``reset-xcheck``
     - ``PDK_ROOT`` set to a folder that does not exist
     - ``missing kit model``
   * - ``clock-report``
     - the placed database ``3_place.odb``, which has no tree
     - ``MISS no clock tree in the database`` and ``clk_core`` skew 9.7 ns
   * - ``clock-report``
     - a database path that does not exist
     - ``missing database``
   * - ``clock-report``
     - a copy of the functional constraints in the build folder with
       ``set_max_transition 0.5 -clock_path [all_clocks]`` added, on
       ``3_place.odb``
     - ``clock-path slew limit 0.5000 ns, 2473 pins over it``
   * - ``clock-report`` with ``OWN_CHECKS_FINAL=1``
     - the final database of run ``r11e``, which passed on ``6_final.spef``,
       now extracted with maximum RC
     - ``MISS mean insertion above 3.5, skew above 0.6`` (3.551 ns,
       0.635 ns)
   * - ``own-checks-parasitics``
     - a variant with no final database; ``scripts/extract_corners.tcl``
       alone on a database path that does not exist
     - ``no final database in ...``; ``extract-corners: FAIL: no database``
   * - ``gray-skew``
     - the placed database ``3_place.odb``
     - read pointer skew 6.0 to 6.7 ns at ``ss_100C_1v60``, D pins reached
       before their launch clock at ``ff_n40C_1v95``
   * - ``elastic-figures``
     - a copy of the workload log with ``LANE_2 overflows 3`` and one of the
       slow workload log without ``RING_MIN_SPARE``
     - ``lane2_overflows is 3`` and ``figure ring_min_spare missing``
   * - ``scan-shift``
     - a small netlist in the build folder whose ``scan_out5`` is tied low and
       whose ``scan_out9`` is wired to ``scan_in9``
     - ``no scan chain found on scan_out5 (constant 0)`` and ``scan_out9
       follows scan_in9 without a flop (length 0)``
   * - ``scan-shift``
     - the same small netlist unbroken, with a chain report that gives chain 7
       a length of 5
     - ``chain 7 measures '3', the flow reports 5``

The unbroken small netlist (16 chains of 2 to 4 scan flops, a buffered clock
on every other flop and a ``sky130_fd_sc_hd__dlxtn_1`` lockup latch in chain
3) passed with every length as built, the latch adding no cycle.

Results on the current design
-----------------------------

``make own-checks FLOW_VARIANT=r2 OWN_CHECKS_FINAL=1`` ran every script on
the final database of run ``r2`` after its post-route ECO
(``runs/run_r2.rst``, ``runs/eco_r2.rst``), the release 1.0 database, with
the flow's extracted parasitics (``6_final.spef``), at commit ``7575eaf``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``reset-xcheck``
     - passes: 5,000 core and 3,333 register cycles after release without
       an unknown control output
   * - ``clock-report``
     - passes at ``ss_100C_1v60``: ``clk_core`` mean insertion 3.499 ns
       (3.234 to 3.834 ns, skew 0.600 ns) against 3.2 to 3.5 ns and 0.6 ns,
       both met with no margin to spare (the skew equals the limit to the
       printed three digits). Lane clocks at most 1.974 ns with skew at
       most 0.057 ns. Largest clock-tree slew 0.594 ns, at an antenna
       diode. Passes at ``ff_n40C_1v95`` (1.377 ns mean, 0.265 ns skew).
       Before the ECO the skew read 0.597 ns; on run ``r1`` the check
       failed with 3.628 ns and 0.657 ns
   * - ``gray-skew``
     - passes: worst bus 1.964 ns (lane 0 read pointer) at
       ``ss_100C_1v60`` and 0.617 ns at ``ff_n40C_1v95``, against 3.0 ns
   * - ``elastic-figures``
     - passes: no overflow on any lane at +200 and -200 ppm, high-water
       fill 1, ``RING_MIN_SPARE`` 302, block period 800 cycles at both rates
   * - ``scan-shift``
     - passes: the 0011 pattern shifts through all 16 chains of ``6_final.v``
       (8,223 flops, 1,092 shift cycles)

Those clock figures were read on ``6_final.spef``, the flow's own
extraction with the platform's typical rules. On the kit's maximum-RC
extraction, which the checks read from ``c9407d5`` on, the same release 1.0
database misses at ``ss_100C_1v60``: ``clk_core`` mean 3.600 ns, skew
0.634 ns (3.319 to 3.954 ns); 1.334 ns and 0.221 ns at ``ff_n40C_1v95``. On
run ``r12`` (``c9407d5``, ``runs/build_r12.rst``) ``make signoff`` ran every
script on the maximum- and minimum-RC extraction: every one passes but the
clock report, which misses the ``clk_core`` skew (mean 3.419 ns, skew
0.636 ns at ``ss_100C_1v60``).

On the clean rebuild of the committed flow (``runs/clean_signoff.rst``,
rebuild A, at commit ``208d746``) every script passes too: ``clk_core`` mean
3.397 ns with skew 0.434 ns (3.199 to 3.633 ns) at ``ss_100C_1v60`` and
1.343 ns with 0.262 ns at ``ff_n40C_1v95``, lane clocks at most 1.999 ns with
skew at most 0.035 ns, largest clock-tree slew 0.625 ns (an antenna diode);
Gray buses at most 1.876 ns and 0.607 ns; the elastic figures as above; 16
chains and 8,223 flops, every length as the flow's ``scan_chains.txt``.

On the placed database, with bare clock nets, both timing scripts found every
pin that they look for: 2,462 register and SRAM clock pins (1,550 on
``clk_core``, 208 on each lane clock and 80 on ``reg_clk``), 2,477 clock-tree
pins, and all eight Gray buses with four bits each. Their figures there are
those of unbuffered nets and judge nothing.
