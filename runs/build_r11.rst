Run r11: make signoff of the committed flow in a clean clone
=============================================================

Run ``r11`` is ``make signoff FLOW_VARIANT=r11 NUM_CORES=8`` in a fresh clone
of ``80ebcf3`` with an empty build folder, started at 22:21 UTC on
25 December 2026. The clone was not changed while it ran. It was meant as the
build of release 1.1, and it is not one: the project's clock report misses
the ``clk_core`` skew limit on its final database, as below. Run ``s1``
(``runs/run_s1.rst``) ran the same changes ahead of it, one stage apart, on
8 threads beside it.

Verdict
-------

The sign-off inside ``make signoff`` read::

    FAIL  record       17 of 20 items passed, 0 s
            fail cell_area_um2: 1.1609e+06, recorded as 1.1276e+06 (within 2.26e+04)
            fail excepted_endpoints: 1263, recorded as 1229 (within 0.02)
            fail setup_slack_ns: 0.31256, recorded as 0.010004 (within 0.267)
    SIGNOFF FAIL pinite_teq (not signed off): 29 passed; failed: record; not applicable: lock, frozen, levels, faults

Every other check passed, DRC, LVS, antenna, IR and both modes' timing
included. The record check compares with ``runs/signoff.csv``, which held the
clean rebuild's figures (``208d746``). The three figures moved with the
changes of this work: the spare cells and the SRAM input buffers add cell
area, the spare flops' asynchronous resets add excepted endpoints, and the
soft mapper's placement moved setup from +0.010 to +0.313 ns. The lock check
reads not applicable in a clone without the locked copy beside it.

``signoff run signoff/pinite_teq.toml -D variant=r11 -j 8 --record`` on the
same final database, copied into the project folder, then wrote
``runs/signoff.csv`` from these figures.

The own checks of ``make signoff`` read:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``reset-xcheck``
     - PASS: 5,000 core and 3,333 register cycles without an unknown control
       output
   * - ``clock-report``
     - FAIL at ``ss_100C_1v60``: ``clk_core`` mean 3.431 ns, skew 0.621 ns
       (3.187 to 3.808 ns) against 0.6 ns; PASS at ``ff_n40C_1v95`` (1.355 ns,
       0.297 ns); lane clocks 1.434 to 1.965 ns with skew at most 0.044 ns
   * - ``gray-skew``
     - PASS at both corners: worst 1.858 ns at ``ss_100C_1v60`` (lane 3 read
       pointer), against 3.0 ns
   * - ``elastic-figures``
     - PASS: no overflow, high-water fill 1, ``RING_MIN_SPARE`` 302, block
       period 800 cycles
   * - ``scan-shift``
     - PASS: the 0011 pattern shifts through all 16 chains of ``6_final.v``
       (1,110 cycles), every length as ``scan_chains.txt``

``make handoff`` built every view and read each one back (``check-handoff:
PASS``). ``make signoff`` therefore ended ``make signoff: FAIL: signoff
own-checks`` at 01:46 UTC, 3 h 25 min after it started.

``make check-floorplan`` is not part of ``make signoff``. Run on the build's
placed database from the project folder, it passed 97 of 97 items: 137 spare
clusters, 1,644 cells (1.14% of 144,322 logic cells), the farthest logic cell
216 um from a cluster, utilization 46.05%. The final database holds all 1,644
spares, 1,507 of them dont_touch.

Stage times
-----------

At 8 threads, from the ORFS logs and the file times, with run s1 or the
record run beside it for most of the time:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r11
     - Clean rebuild B of ``976e992``
   * - synthesis and floorplan
     - 3 min
     - 4 min
   * - placement
     - 22 min
     - 36 min
   * - clock tree and its shift hold repair
     - 8 min
     - 8 min
   * - global routing and its shift hold repair
     - 38 min
     - 46 min
   * - detailed routing
     - 38 min (two antenna rounds)
     - 117 min (five antenna rounds)
   * - post-route ECO
     - 24 min (one round)
     - 77 min (two rounds)
   * - finish
     - 5 min
     - not recorded apart
   * - sign-off
     - 44 min
     - 42 min
   * - own checks and hand-off views
     - 25 min
     - 27 min
   * - whole ``make signoff``
     - 3 h 25 min
     - 6 h 8 min

Figures of the three databases
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r2)
     - Clean rebuild (``208d746``)
     - Run r11 (``80ebcf3``)
   * - func setup, ``ss_100C_1v60``
     - +0.302 ns
     - +0.010 ns
     - +0.313 ns
   * - hold, ``ff_n40C_1v95``
     - +0.010 ns
     - +0.025 ns
     - +0.021 ns
   * - cell area
     - 1.1306 mm2
     - 1.1276 mm2
     - 1.1609 mm2
   * - wire length
     - 4.925 m
     - 4.905 m
     - 4.924 m
   * - power, ``tt_025C_1v80``
     - 192.7 mW
     - 191.8 mW
     - 193.2 mW
   * - ``clk_core`` mean and skew, ``ss_100C_1v60``
     - 3.499 ns, 0.600 ns
     - 3.397 ns, 0.434 ns
     - 3.431 ns, 0.621 ns
   * - spare cells
     - none
     - none
     - 1,644 in 137 clusters

Before the ECO
--------------

The ECO's first sessions read the routed database before any change. Setup
was +0.315 ns at ``ss_100C_1v60`` and hold +0.009 ns at ``ff_n40C_1v95``;
86 pins were over the slew limit, on the ``test_mode`` net to the clock gate
copies and its diodes. The clock steps found nothing: ``split 0 clock nets``
and ``stepped 0 SRAM clock delay cells``. The ECO repaired hold and the
``test_mode`` slew in one round (25 nets changed), with no setup repair.

``make clock-report`` on that database with the ECO's own extraction of each
corner (the kit's maximum and minimum RC rules) read ``clk_core`` mean
3.541 ns and skew 0.676 ns at ``ss_100C_1v60`` (3.280 to 3.956 ns), and
1.310 ns and 0.262 ns at ``ff_n40C_1v95``. The tree is therefore not closed
at its own stage: the mean is above 3.5 ns and the skew above 0.6 ns with
that extraction.

The clock skew
--------------

On the final database the latest ``clk_core`` pin,
``u_register_file/lane_overflows[26]``, is reached through tap 9, its two
trunk hops (0.37 ns of slew each) and four levels of the tree builder, one
of which, ``clkbuf_2_0_0_clk_core_tap_9_net``, drives 0.526 ns of slew. The
earliest pins are branch 2 and branch 3 registers (``soft_line``,
``product_i`` and ``product_q``) behind the delay cells that the tree stage
put ahead of their leaf buffers on placement estimates. 138 pins in 24 leaf
groups lie more than 0.57 ns below the latest pin, 12 pins more than 0.57 ns
above the earliest.

The post-route ECO now holds the registers to the late end less
``ECO_CLOCK_WINDOW`` (0.62 ns of late arrival at the slow corner, about
0.54 ns of skew in the clock report's measure): it steps the delay cell above
each early group one rung of the ladder, or puts a ``clkbuf_2`` ahead of the
group's leaf buffer where no delay cell is, as long as no pin below the cell
comes within 0.05 ns of the late end. In a repair session on run r11's routed
database it stepped or added 72 cells (21 added) and moved the registers' late
arrivals from 3.444-4.154 ns to 3.535-4.154 ns, with setup +0.315 ns and
hold +0.013 ns at ``ff_n40C_1v95`` before the hold repair.

The ECO of this commit then ran as ``make eco`` and ``make gds`` on a copy of
run r11's databases in the project folder (variant ``r11e``, 7 threads): one
round, 110 nets changed, both modes clean after routing (func setup
+0.315 ns, hold +0.024 ns at ``ff_n40C_1v95``; shift setup +11.271 ns).
``make clock-report`` on its final database with ``6_final.spef`` passed at
both corners: ``clk_core`` mean 3.440 ns and skew 0.571 ns at
``ss_100C_1v60`` (3.237 to 3.808 ns), 1.358 ns and 0.288 ns at
``ff_n40C_1v95``. ``6_final.spef`` is the flow's own extraction with the
platform's typical rules. With the kit's maximum-RC extraction at
``ss_100C_1v60`` and minimum RC at ``ff_n40C_1v95``, which the own checks read
from ``c9407d5`` on, the same database misses: mean 3.551 ns, skew 0.635 ns
(3.321 to 3.956 ns); 1.313 ns and 0.244 ns at ``ff_n40C_1v95``. The r11
figures of the own clock report above were read on ``6_final.spef`` too;
sign-off's own clock arrival figure for r11 at ``ss_100C_1v60`` is 3.543 ns.

Not run
-------

The sign-off, the other own checks and ``make handoff`` were not run on
variant ``r11e``, and no clean ``make signoff`` of a commit with the register
trim has been made. Release 1.1 therefore waits for that build.
