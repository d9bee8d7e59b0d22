Clock tree with leaf balancing
==============================

The clock tree of ``runs/cts_base_taps2.rst`` missed both ``clk_core``
targets: 5.99 ns mean insertion and 1.78 ns of skew at ``ss_100C_1v60``.
Its tree builder had put the 20 SRAM clock pins, the four branch clock gates
and the five clock muxes' test inputs on one macro tree across the die. That
tree's second level drove 0.71 pF with a 1.06 ns slew, and the builder then
delayed the register tree by eight ``clkbuf_16`` (2.2 ns) to match it::

    4    0.71    1.06    1.04    3.89 ^ clkbuf_1_1_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
    1    0.04    0.09    0.27    4.68 ^ delaybuf_151_clk_core/X (sky130_fd_sc_hd__clkbuf_16)

Trials
------

Each trial built the tree alone on the placed database of that run
(``3_place.odb``, netlist of ``d7f9ae1``) with the slow view only, and read
the mean of early and late arrival at every ``clk_core`` register and SRAM
clock pin with placement parasitics. Trials A to C include the port's 1.8 ns
into the trunk, which the pin buffer of ``post_cts.tcl`` removes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Arrival min to max (ns)
     - Mean (ns)
   * - A
     - stock settings
     - 6.83 to 8.61
     - 7.55
   * - B
     - A with ``-balance_levels``
     - 6.83 to 8.61
     - 7.55
   * - F1
     - SRAM pins and mux test inputs off the builder, hung on the nearest
       register leaf afterwards
     - 5.56 to 6.87
     - 6.01
   * - F3
     - F1 with sink clusters of 30 within 100 um
     - 5.25 to 6.49
     - 5.88
   * - G6
     - F3, the pin buffer, and leaf balancing within a 0.40 ns window
     - 4.30 to 4.88
     - 4.40

In F3 the registers of each leaf arrived within a few picoseconds of each
other, and the spread came from the tree above the leaves. The balancing in
``flow/scripts/clock_balance.tcl`` takes the late end of the tree (the
99.5th percentile) and delays every leaf group whose mean lies more than the
window below it, by ``clkdlybuf4s`` and ``clkbuf_2`` cells ahead of the leaf
buffer. A group that shares its net with other tree cells gets a
``clkbuf_4`` or ``clkbuf_8`` of its own at its centroid first. A delay cell
that drove such a group directly took 1.8 ns and left outliers at 5.58 ns,
and a round that corrected the whole shortfall overshot, because the new
cells also load the tree above them. Each round therefore corrects 60% of it.

Flow run ``ctstest``
--------------------

The hooks of this commit then ran ``do-4_1_cts`` on the placement of run
``ba`` (``runs/synthesis_settings.rst``) at 4 threads::

    pre_cts: 25 clk_core pins kept off the tree builder
    post_cts: 25 pins hung on 160 register leaves
    post_cts: clk_core_pad_039611 (sky130_fd_sc_hd__clkbuf_16), clk_core mean insertion 4.273 ns
    clock_balance: round 0, late arrival 3.863 to 5.004 ns, window 4.517 to 4.937 ns
    clock_balance: round 2, late arrival 4.517 to 5.004 ns, window 4.517 to 4.937 ns
    clock_balance: 295 cells in the clk_core tree
    tns max -0.14
    wns max -0.08
    worst slack min 0.05

``make clock-report`` on its ``4_1_cts.odb`` (placement parasitics, one
corner loaded at a time):

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Before (``cts_base_taps2``)
     - ``ctstest`` ``ss_100C_1v60``
     - ``ctstest`` ``ff_n40C_1v95``
   * - ``clk_core`` mean insertion
     - 3.2 to 3.5 ns
     - 5.99 ns
     - 4.46 ns (miss)
     - 1.79 ns
   * - ``clk_core`` skew
     - at most 0.6 ns
     - 1.78 ns
     - 0.46 ns
     - 0.25 ns
   * - lane clock insertion, largest
     - at most 3.0 ns
     - 2.08 ns
     - 1.98 ns
     - 0.76 ns
   * - lane clock skew, largest
     - at most 0.5 ns
     - 0.07 ns
     - 0.06 ns
     - 0.03 ns
   * - largest clock-tree slew
     - 1.0 ns (design limit)
     - 1.27 ns
     - 0.85 ns
     - 0.45 ns

The mean insertion still misses. The register tree has seven levels of
``clkbuf_16`` at about 0.42 ns each at the slow corner over the 3.5 by
2.2 mm core, and balancing only adds delay. Reaching 3.5 ns needs fewer
levels, which the tree builder's binary H-tree does not give at this sink
count and core size.
