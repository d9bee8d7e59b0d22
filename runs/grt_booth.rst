Global routing of the Booth netlist
===================================

Run ``base`` took the ``TAPS`` = 2 netlist synthesized with ``SYNTH_ARGS =
-booth`` (130,816 cells) through placement, the clock tree and global routing
with the hooks of commit ``aafba42`` at 8 threads (``make place``, ``make
cts`` and ``make grt``). Placement and the tree repeated runs ``ba`` and
``ctstest`` exactly (``runs/synthesis_settings.rst``,
``runs/cts_leaf_balance.rst``).

Congestion
----------

The met1 adjustment went from 0.45 to 0.6, met2 from 0.35 to 0.45, met3 to
0.2 and met4 to 0.15. No layer overflowed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            560053        200050           35.72%             0 /  0 /  0
    met2            727092        192638           26.49%             0 /  0 /  0
    met3            792995        201215           25.37%             0 /  0 /  0
    met4            526647         68437           12.99%             0 /  0 /  0
    met5            107266         13100           12.21%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6557221 um

Against the run of ``runs/grt_base_taps2.rst`` the wire fell from 8.56 m to
6.56 m, met4 and met5 carry 1.24 times as much, and met1 carries 0.60 times
as much.

Timing
------

With global-route parasitics the setup slack at the slow corner fell from
-0.08 ns after the tree to -2.18 ns, on 647 endpoints. The flow's repair at
global routing resized 2,808 cells and inserted 235 buffers::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.180 |     -381.7 |     -557.0 |    647 | u_pass_core/u_combiner/estimate_i\[6\]$_DFF_P_/D
    final |       6 |    2808 |      235 |     14 |   373 |    +0.3% |   -0.379 |      -44.3 |      -67.4 |    324 | u_pass_core/u_combiner/combined_q\[7\]$_SDFF_PN1_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

After the antenna repair (92 diodes, one net left) ``make shift-hold-grt``
found no shift hold miss (worst 0.05 ns, the margin). With the slow view
alone loaded the same database reads -0.72 ns and -82.0 ns on 336 endpoints.
The misses end mostly in the combiner, the soft demapper and the channel
estimators' correlation products, whose sources (``combine_mask``,
``recip`` and the branch samples) fan out across the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grt_base_taps2``
     - this run
   * - cells
     - 212,256 at synthesis
     - 130,816 at synthesis
   * - overflow
     - 0
     - 0
   * - wire
     - 8.56 m
     - 6.56 m
   * - func setup WNS, flow's repair
     - -4.92 ns (scan ports)
     - -0.379 ns
   * - shift hold WNS
     - -7.28 ns
     - +0.05 ns
   * - antenna nets left
     - 3
     - 1
