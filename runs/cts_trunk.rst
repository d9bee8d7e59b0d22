Clock trunk for clk_core
========================

The tree of ``runs/cts_leaf_balance.rst`` met the ``clk_core`` skew but not
its insertion, and its clock pins were far over the clock-pin slew limit.
The sign-off of run grid1 read a 4.06 ns mean insertion at ``ss_100C_1v60``
(window 3.2 to 3.5 ns) and a clock-pin slew of up to 263 ps at
``tt_025C_1v80`` on 2,374 of 8,136 clock pins (limit 150 ps).

Cause
-----

The tree builder drew one binary H-tree over the whole 3.5 by 2.2 mm core.
Every path had seven or eight levels of ``clkbuf_16`` at 0.4 ns each at the
slow corner, several of them buffering nothing but a wire segment, and the
four gated branches sat behind a star net that fed all four clock gates from
one buffer (0.29 pF, 0.44 ns slew). The leaf clusters of 30 registers within
100 um left the leaf nets at 0.3 to 0.5 ns of slew at the slow corner, and the
builder hung some registers directly on its upper levels. The leaf balancing
then added ``clkbuf_4`` group drivers with 0.74 ns of slew at their registers.

Fix
---

``flow/scripts/clock_trunk.tcl`` builds the top of the tree before the tree
builder runs:

- The free ``clk_core`` registers are split into ten regions of about 300
  sinks by k-means on their placed locations (``PINITE_TAP_SINKS``), and each
  region gets a ``clkbuf_16`` tap at its median location.
- A chain of ``clkbuf_16`` runs from a root buffer beside the south pin to
  each tap, north first and then east or west, with a repeater every 1,200 um
  at most (``PINITE_TRUNK_SPAN``). Repeaters are kept 12 um clear of the SRAMs.
- Each branch clock gate is moved to the median of its 1,102 registers and
  gets a chain of its own, whose last repeater drives the gate.
- Each SRAM clock pin and clock mux test input gets a chain of its own from
  a second root buffer, ending in a ``clkbuf_16`` beside the pin.
- The tree builder then runs with ``-clk_nets`` on the ten tap nets, the
  four branch nets and the five lane and register clock nets, with leaf
  clusters of 12 sinks within 50 um.

``flow/scripts/post_cts.tcl`` gives every register clock pin that is still
over 0.12 ns at the slow corner a ``clkbuf_16`` of its own, in groups of at
most 8 pins within 60 um, and ``flow/scripts/clock_balance.tcl`` first
delays each early tap, SRAM chain and test chain as a whole before it
balances the leaves. The root is padded afterwards only if the mean is
below ``PINITE_CLOCK_TARGET``.

Placement parasitics overstate the routed insertion. On run grid1 the same
tree read 4.47 ns at placement (on ``4_cts.odb`` and again on
``6_final.odb``) and 4.06 ns with the extracted parasitics of
``6_final.spef``, about 9% less. ``PINITE_CLOCK_TARGET`` is therefore 3.6 ns
at placement.

Stage check
-----------

``do-cts`` ran on a copy of the base placement (``3_place.odb`` of the
base variant) as variant ``cts2`` at 4 threads, followed by the shift-mode
hold repair of ``flow/scripts/shift_hold.tcl``. From its log::

    clock_trunk: tap 5 at (1240, 1631) um, 461 sinks, 3 trunk stages
    clock_trunk: 20 SRAM clock pins and 5 clock mux test inputs on chains of their own
    clock_trunk: gate u_pass_core/g_branch_clock\[3\].u_clock_gate/u_cell at (2330, 616) um, 1102 loads, 1 trunk stages
    post_cts: 85 clock nets with pins over 0.12 ns, 201 leaf buffers added
    clock_balance: 43 delay cells ahead of the trunk taps
    clock_balance: 133 cells in the clk_core tree
    post_cts: clk_core mean insertion 3.630 ns after balancing
    tns max -0.21
    wns max -0.08
    worst slack min 0.05

``scripts/clock_report.tcl`` on its ``4_cts.odb`` (placement parasitics, one
corner at a time) and a scratch reading of the slew at every register and
SRAM clock pin gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - grid1 ``4_cts.odb``, placed
     - grid1 sign-off, extracted
     - cts2 ``4_cts.odb``, placed
   * - ``clk_core`` mean insertion, ss
     - 3.2 to 3.5 ns
     - 4.46 ns
     - 4.06 ns
     - 3.63 ns
   * - ``clk_core`` skew, ss
     - at most 0.6 ns
     - 0.46 ns
     - 0.51 ns
     - 0.41 ns
   * - ``clk_core`` mean insertion and skew, ff
     -
     - not read
     - 1.63 ns, 0.20 ns
     - 1.45 ns, 0.17 ns
   * - lane clock insertion, largest, ss
     - at most 3.0 ns
     - 1.98 ns
     - 1.83 ns
     - 2.08 ns
   * - lane clock skew, largest, ss
     - at most 0.5 ns
     - 0.06 ns
     - 0.07 ns
     - 0.07 ns
   * - worst clock-pin slew, tt
     - 150 ps
     - 342 ps (2,798 pins over)
     - 263 ps (2,374 pins over)
     - 84 ps (none over)
   * - worst clock-pin slew, ss
     -
     - 498 ps (7,329 pins over 150 ps)
     - not read
     - 132 ps (none over 150 ps)
   * - ``clkbuf`` and ``clkdlybuf`` cells
     -
     - 888 and 224
     -
     - 1,773 and 251
   * - setup WNS and TNS after the stage's repair
     -
     - -0.08 ns, -0.14 ns
     -
     - -0.08 ns, -0.21 ns
   * - hold WNS, functional and scan shift
     - 0
     - 0.05 ns, 0.05 ns
     -
     - 0.05 ns, 0.05 ns (shift -0.70 ns before its repair)

The clock tree stage took 451 s and the shift-mode hold repair 73 s. The
clock report at ss still prints a miss, because 3.63 ns is above 3.5 ns with
placement parasitics. Scaled by the 9% of run grid1, the routed mean is
expected near 3.3 ns with about 0.37 ns of skew, which is an estimate until
a routed run is extracted.

What was not checked
--------------------

- No routed or extracted figure exists for this tree, and the sign-off
  command was not run on it.
- The clock trunk is routed with the flow's default rules. No non-default
  rule and no upper-layer assignment was tried, and the placement estimate
  uses the kit's ``met3`` clock wire.
- ``reg_clk`` skew rose from 0.02 to 0.25 ns at ss because of the leaf
  buffers on its tree. It has no limit.
- The largest clock-tree slew is 0.64 ns at ss at ``u_lane_clock_mux_3``
  input ``A0``, driven from the ``lane3_clk`` port by the constraints'
  ``buf_2`` driving cell. This tree is not changed here, and it stays under
  the 1.0 ns design limit.
- The placement was that of the base variant. The next full run places
  again with the repair margins of ``06b1736``, so its tap regions can differ.
