Clock tree at TAPS = 2
======================

Run ``base`` took the placement of ``runs/place_base_taps2.rst`` (netlist of
``d7f9ae1``, placed at ``3f99cec``) through ``do-cts`` of ORFS and then
``make shift-hold``, with the hooks of commit ``7aee29c``. The clock figures
below come from ``4_cts.odb`` with placement parasitics, one corner loaded at
a time, as the mean of early and late arrival at every register and SRAM
clock pin. The lockup latches are left out of these figures (see the last
section).

Tree builder
------------

The tree builder split ``clk_core`` into a net for the 29 macro sinks (20
SRAM clock pins, the four branch clock gates, the four lane clock muxes and
the register clock mux), a net for 2,833 ungated registers and one tree
under each branch clock gate (1,103 sinks each)::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 29 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2833 sinks.
    [INFO CTS-0010]  Clock net "u_pass_core/branch_clk\[0\]" has 1103 sinks.
    [INFO CTS-0036]  inserted 152 delay buffers
    post_cts: clk_core mean insertion 7.548 ns at 7285 pins from the tree builder

The worst clock path showed the cause of most of the 7.5 ns. The port's
``buf_2`` driving cell drove the 0.32 pF trunk to the tree's root directly::

    2    0.32    2.44    1.80    1.80 ^ clk_core (in)
    1    0.04    0.14    0.94    2.74 ^ delaybuf_144_clk_core/X (sky130_fd_sc_hd__clkbuf_16)

Behind it the ungated registers hang from eight balancing delay buffers
(2.2 ns) and seven levels of ``clkbuf_16`` (3.4 ns), and the gated branches
from three levels of the macro tree, the clock gate and five levels of their
own tree. ``flow/scripts/post_cts.tcl`` now inserts a ``clkbuf_16`` beside
the south pin after the tree, ahead of repair::

    post_cts: clk_core_pad_029267 (sky130_fd_sc_hd__clkbuf_16), clk_core mean insertion 5.989 ns
    post_cts: 1 cells at the clk_core root

No padding followed, because the tree is already far above the 3.2 to 3.5 ns
window.

Two other settings were tried in a scratch session on the same placement
and dropped. A ``clkbuf_16`` at the pin before the tree builder, with sink
clusters of 30 within 100 um and macro clusters within 300 um, left the
builder without a tree under the buffer (skew 6.07 ns, 509 delay buffers).
The stock settings with ``-no_insertion_delay`` gave 4.45 ns of skew.

Figures by group
----------------

.. list-table::
   :header-rows: 1

   * - Sinks
     - Pins
     - ``ss_100C_1v60`` min to max (ns)
     - ``ff_n40C_1v95`` min to max (ns)
   * - branch 0 to 3 (gated)
     - 4 x 1,103
     - 5.27 to 6.17
     - 2.10 to 2.42
   * - other ``clk_core`` registers
     - 2,828
     - 5.89 to 7.05
     - 2.38 to 2.82
   * - SRAM clock pins
     - 40
     - 5.95 to 6.71
     - 2.37 to 2.63
   * - ``lane0_clk`` to ``lane3_clk``
     - 4 x 208
     - 1.53 to 2.08 (skew 0.02 to 0.07 per lane)
     - 0.59 to 0.80
   * - ``reg_clk``
     - 80
     - 1.60 to 1.62
     - 0.61 to 0.62

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - ``ss_100C_1v60``
     - Result
   * - ``clk_core`` mean insertion
     - 3.2 to 3.5 ns
     - 5.99 ns (2.38 ns at ``ff_n40C_1v95``)
     - miss
   * - ``clk_core`` skew
     - at most 0.6 ns
     - 1.78 ns (0.72 ns at ``ff_n40C_1v95``)
     - miss
   * - lane clock insertion
     - at most 3.0 ns
     - 2.08 ns
     - met
   * - lane clock skew
     - at most 0.5 ns
     - 0.07 ns
     - met

The core is 3.67 by 2.30 mm because the netlist has 5.6 times the planned
cell count, and the stock H-tree needs seven levels of ``clkbuf_16`` at
about 0.42 ns each at the slow corner to cover it. Within the ungated tree
alone the arrivals spread by 1.16 ns, so removing balancing buffers would not
bring the skew to 0.6 ns. Meeting both targets needs a tree of our own (a
trunk of placed buffers to taps in each region, built by
``clock_tree_synthesis -clk_nets``) or a smaller core.

Timing after repair
-------------------

The repair in ``post_cts.tcl`` removed 54 buffers, resized 28 cells and
inserted 10 buffers for setup, and 300 hold buffers::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 300 hold buffers.
    tns max -10.49
    wns max -5.54
    worst slack min 0.03

The flow repairs only the functional mode, in which the clock muxes select
the lane and register clocks, so the shift-mode paths between trees were
first seen at sign-off settings. ``flow/scripts/shift_hold.tcl`` (``make
shift-hold``) reads the shift SDC at both corners and repairs hold::

    shift_hold: before repair
    worst slack min -7.14
    [INFO RSZ-0046] Found 53 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 414 hold buffers.
    shift_hold: after repair
    worst slack min 0.05

The shift SDC's bound on the functional outputs (``llr_*``, ``reg_ack``,
``reg_rdata``) now leaves out clock latency. It counted the 6 ns tree and
failed by up to 2.81 ns, on outputs that nothing samples in that mode.

Slack with the sign-off SDC (``scan_en`` held at 0 in ``func``), one corner
at a time, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - After ``post_cts.tcl``: setup WNS, TNS, hold WNS (ns)
     - After ``shift-hold``
   * - func ``ss_100C_1v60``
     - -5.55, -10.51, 0.15
     - -13.87, -27.32, 0.15
   * - func ``ff_n40C_1v95``
     - -0.58, -0.69, 0.03
     - -2.81, -5.58, 0.03
   * - shift ``ss_100C_1v60``
     - -2.81, -71.75, -7.14
     - 0.00, 0.00, 0.15
   * - shift ``ff_n40C_1v95``
     - 0.00, 0.00, -2.82
     - 0.00, 0.00, 0.05

Every functional setup miss is a scan path that the timer keeps with
``scan_en`` at 0: ``scan_in[3]`` into ``u_lane_fifo_0/storage[0][3]`` and
``scan_in[2]`` into ``u_lane_fifo_2/input_word[1]``, where chains 3 and 2
start on a lane-domain flop. The port's input delay counts from the core
tree's mean arrival (6 ns) plus 10 ns, while the crossing into the lane
domain is bounded at 13.333 ns, so no repair can meet it, and the shift hold
buffers on the same two paths made it worse. The third,
``u_pass_core/u_pass_engine/slot_floor_energy[22]/SCD`` at -0.01 ns, is
also fed from ``scan_in[9]``. The cure is in the chain order: start every
chain on a core-domain flop.

Own clock check
---------------

``make clock-report OWN_CHECKS_ODB=.../4_cts.odb`` fails at the slow corner.
Besides the real misses above, it times each lockup latch's ``GATE_N`` at
the falling edge, so its arrival contains half a period (6.67 ns in
``clk_core``, 20.8 ns in a lane clock), and it reports skews of 8.2 ns for
``clk_core`` and 21 ns for each lane clock. The lane figures without the
latches are the ones in the table.
