Clock tree trials on run r11's placement
=========================================

These runs rebuilt the clock tree, global routing and detailed routing on a
copy of run r11's placed database (``3_place.odb`` of ``80ebcf3``, identical
to run r12's) in the project folder, with ``make cts``, ``make grt`` and
``make route`` on 7 or 6 threads, to find why the tree that balances on
placement estimates misses its skew once routed. Each routed database was
extracted with the kit's maximum RC (slow) and minimum RC (fast) rules and
read by the project's clock report (``make clock-report`` with
``OWN_CHECKS_ODB`` on ``5_route.odb``), which is the tree before the
post-route ECO. The per-tap and per-hop figures below were read with
OpenROAD sessions on the same databases and extractions, comparing each
clock pin's arrival with that of the post-tree database under placement
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree settings
     - Placed mean after balancing
     - Routed ``clk_core`` at ``ss_100C_1v60``, maximum RC
   * - r11
     - 300 sinks a region, drive buffers at the pin, goal in the upper third
       of the window
     - 3.618 ns
     - mean 3.541 ns, skew 0.676 ns (3.280 to 3.956 ns)
   * - d1
     - 150 sinks a region, drive buffers 90 um north of the pin and up to
       100 um toward the target, goal in the upper third
     - 3.546 ns
     - mean 3.453 ns, skew 0.612 ns (3.204 to 3.816 ns)
   * - r12 (``runs/build_r12.rst``)
     - as d1, goal in the middle of the window (``c9407d5``)
     - 3.501 ns
     - mean 3.400 ns, skew 0.669 ns (3.161 to 3.830 ns)
   * - d3
     - as r12, clock wires estimated at 0.267 ohm and 0.179 fF per um (the
       routed trunk's average, below) in place of the platform's met3 values
     - 3.290 ns, padded to 3.483 ns by one ``clkbuf_2``
     - mean 3.539 ns, skew 0.669 ns (3.184 to 3.853 ns)

Run d2 (300 sinks a region with the drive buffers moved) was stopped in
global routing. Run d4 (as d3, with each chain's vertical run moved off the
pin's column toward its target) was taken only through the tree stage and a
first global route, and was stopped.

What sets the skew
------------------

In r11 and d1 nearly all of the difference between placed and routed arrival
lies in the trunk chains, not below the taps: in d1 the routed arrival less
the placed one at each tap's own output has a spread (standard deviation) of
0.104 ns over the taps, and the part below the taps only 0.020 ns. The taps
at the ends of the long west chains arrive 0.2 to 0.35 ns earlier than
placed (tap 4, tap 0, SRAM chains 1 and 18), and tap 19, whose chain has a
detour, 0.15 ns later. Those chains set the two ends of the routed range.

Each trunk hop was compared on its own (buffer output to the next buffer's
output). Over the 92 hops of at least 600 um with less than 30 um of met1 and met2 the
routed delay is 0.028 ns shorter than placed on average, with a spread of
0.048 ns. Over the 15 hops that carry 100 um or more of met1 or met2 it is
0.095 ns longer on average, with a spread of 0.106 ns and up to 0.28 ns. The
extracted trunk nets average 0.267 ohm and 0.179 fF per um, against 0.157 ohm
and 0.215 fF per um in the platform's met3 values that the placement estimate
uses for clock nets.

The met1 and met2 on trunk nets come from global routing itself: a global
route of d1's tree database put more than 100 um of met1 or met2 guide on 16
of its 152 trunk nets, although clock nets are given met3 to met5. Without
that layer range the same route put 67 of them there, so the range is applied
but not kept everywhere. With the met4 adjustment at 0 (it is 0.15) the count
fell to 7 on d4's database, and with met2 at 0.6 as well to 8; on d1's
database the second setting gave 14. Moving each chain's vertical run off the
pin's column (d4) did not lower it (18). Moving the drive buffers off the die
edge (d1) did not remove such hops either: 23 of 155 routed trunk nets of d1
carry more than 100 um of met1 or met2, against 15 of 113 in r11.

Calibrating the placement estimate of clock wires to the routed trunk (d3)
did not narrow the routed range: its skew equals r12's, whose settings it
shares otherwise. Moving the balancing goal from the upper third to the middle
of the window (d1 to r12) lowered the routed mean by 0.05 ns and widened the
skew by 0.06 ns, since the groups that routing makes early are then placed
earlier still.

Setup before the ECO
--------------------

Read on the same routed databases and maximum-RC extraction with the
functional constraints, the worst ``clk_core`` setup slack at
``ss_100C_1v60`` was -0.20 ns in d1 and -0.42 ns in d3 (r11: +0.315 ns, r12:
-0.046 ns from the ECO's report). In each the worst endpoints are equalizer
weights and channel-estimator products of the branches, between registers
below different copies of a branch's clock gate. With regions of about 150
loads each branch's registers hang below seven copies instead of four, so a
tree that routing moves copy by copy costs the datapath setup. Regions of
about 300 for the gate copies with about 150 for the free-register taps is
untried.

Global-route parasitics
-----------------------

Whether the taps could be balanced after global routing instead was read on
d1: each tap's arrival on d1's ``5_1_grt.odb`` with ``estimate_parasitics
-global_routing`` against its arrival after detailed routing with maximum RC.
With the platform's layer values the difference has a spread of 0.120 ns over
the 53 taps (0.107 ns from the placement estimate); with every layer's
resistance raised 1.7 times and the capacitances moved toward the extracted
trunk average, 0.104 ns. The routes that detailed routing and its antenna
rounds make, not the estimate's wire values, set most of the spread, so
balancing on global-route parasitics would not by itself close the skew.

Run d5 (gate copies of about 276 loads, free-register taps of about 150, in a
worktree of ``c097119`` with the gate region size as a variable of its own)
balanced to a placed mean of 3.564 ns (r12: 3.501 ns). It was not routed.

Not done
--------

No trial closed the skew before the ECO. Balancing the chains on routed
trunk nets (routing the trunk before the other nets, or a tap trim after
detailed routing inside the routing stage), a layer setting that keeps the
trunk hops off met1 and met2 through detailed routing, and gate copies of
about 300 loads through routing are untried. d4 and d2 were not routed.
