Clock tree trials: gate copies and three roots
==============================================

Run ``r1`` missed the ``clk_core`` window after routing: mean insertion
3.628 ns against 3.2 to 3.5 ns, skew 0.657 ns against 0.6 ns
(``make clock-report``, ``ss_100C_1v60``). Its balancing pads every early
group toward the late end of the tree, so the mean follows that late end.

Cause
-----

A sink-by-sink listing of run ``r1``'s balanced tree (placement
parasitics, derated arrivals) put the late end under the branch clock
gates. Each gate drives about 1,100 registers, and the tree builder hung
them on five levels of ``clkbuf_16`` below the gate (branch 1: mean 4.18 ns,
latest 4.35 ns, with no delay cell added). The free regions of about 300
sinks reach their registers three or four levels below the tap.

The clock path of a late branch register in run ``r1``:

.. code-block:: text

     0.427  clk_core_root/X            clkbuf_16, 18 loads
     0.522  clk_core_gate_2_drive/X    clkbuf_16
     0.544  clk_core_gate_2_repeat_1/X clkbuf_16
     0.436  g_branch_clock[1] GCLK     sdlclkp_4
     0.421  clkbuf_0_...branch_clk[1]  fanout 2
     0.509  clkbuf_1_0_0_...           fanout 4
     0.372  clkbuf_3_3_0_...           fanout 2
     0.509  clkbuf_4_7__f_...          fanout 14
     0.417  clkbuf_leaf_46_...         12 registers
     4.237  at the clock pin

Fix
---

``flow/scripts/clock_trunk.tcl`` now splits each branch's registers into
four regions by location and gives each region a copy of the gate cell at
its median, on the same ``GATE`` and ``SCE`` nets, with a trunk chain of its
own. The trunk repeaters are 1,600 um apart (1,200 before), the trunk is
driven by three root buffers in place of one, and the balancing window is
0.28 ns (0.40 before).

Trials
------

Each trial ran the clock-tree stage on a copy of run ``r1``'s placement, at
4 threads. Figures are derated arrivals at ``ss_100C_1v60`` with placement
parasitics, as ``post_cts.tcl`` and ``clock_balance.tcl`` print them; the
balanced mean is divided by the 1.05 derate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean from the builder
     - Late end (99.5%)
     - Balanced mean
   * - run ``r1``
     - trunk of ``e41e507``
     - 3.540 ns
     - 4.345 ns
     - 3.876 ns
   * - ``ctst``
     - four gate copies a branch, repeaters 1,600 um apart, window 0.28 ns
     - 3.306 ns
     - 4.093 ns
     - 3.714 ns
   * - ``ctst2``
     - as ``ctst`` with regions of 220 sinks
     - 3.344 ns
     - 4.068 ns
     - not run to the end
   * - ``ctst3``
     - as ``ctst`` with three root buffers
     - 3.260 ns
     - 4.066 ns
     - 3.685 ns
   * - run ``r2``
     - ``ctst3`` at ``78a2f1a`` on run ``r2``'s own placement
     - 3.256 ns
     - 4.070 ns
     - 3.689 ns

With the gate copies the late end moved to the far free taps (``tap_10``,
three trunk stages and a builder level of 13 loads at 0.33 pF), and smaller
regions did not move it further. Run ``r1`` came out 6.4% lower after
routing and extraction than its placed figure, which would put run ``r2``
near 3.45 ns. Run ``r2``'s tree repair (sizing and buffering only) left
setup at -0.02 ns and hold at +0.04 ns.
