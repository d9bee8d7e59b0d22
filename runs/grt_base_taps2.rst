Global routing at TAPS = 2
==========================

Run ``base`` routed the clock-tree database of ``runs/cts_base_taps2.rst``
globally with ``do-5_1_grt`` of ORFS and the hooks of commit ``7aee29c``
(layer adjustments of 0.45, 0.35 and 0.1 on met1, met2 and met3 to met5 in
``pre_global_route.tcl``, antenna repair in ``post_global_route.tcl``). The
step took 31 min 47 s on 8 threads (5.4 GB), of which pin access took about
12 min, the first route 1 min 40 s and the repair at global-route parasitics
12 min.

Routing
-------

The first route has no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            920173        330868           35.96%             0 /  0 /  0
    met2            951839        255908           26.89%             0 /  0 /  0
    met3           1017291        203698           20.02%             0 /  0 /  0
    met4            649675         70263           10.82%             0 /  0 /  0
    met5            121453          5027            4.14%             0 /  0 /  0
    Total          3660431        865764           23.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 8557635 um

After the repair's incremental route, ``congestion.rpt`` lists one gcell
over capacity by one track (vertical, at x 2,504.7 um, y 1,235.1 um, nets of
the branch 1 equalizer), which leaves the detailed router ample room. No
layer or blockage change was needed.

The flow's own antenna repair inserted 1,716 diodes and 1,018 jumpers. The
hook, with a 30% ratio margin, then found 1,065 more nets and inserted 2,483
diodes and 808 jumpers, and left three::

    [INFO GRT-0012] Found 1065 antenna violations.
    [INFO GRT-0302] Inserted 690 jumpers for 589 nets.
    [INFO GRT-0015] Inserted 1981 diodes.
    ...
    [INFO ANT-0002] Found 3 net violations.
    [INFO ANT-0001] Found 3 pin violations.

The three are the ``clk_core`` macro-tree trunk (``net29251``), the
``din0[9]`` net of ``u_block_buffer_1/u_ram_odd`` and the scan net into
``u_lane_fifo_0/storage[0][3]``.

After the step the design has 226,563 cells (1,323,488 um2) besides 74,857
taps and the macros, for a utilization of 49.5% of the 8,422,758 um2 core.

Timing
------

The repair at global-route parasitics (functional SDC with ``scan_en``
free) found 393 setup endpoints and ended with three, all scan paths::

    [INFO RSZ-0094] Found 393 endpoints with setup violations.
        final |      26 |     999 |      123 |     15 |    43 |    +0.1% |   -4.983 |       -9.9 |       -9.9 |      3 | u_lane_fifo_0/storage\[0\]\[3\]$_DFFE_PP_/SCD
    [INFO RSZ-0032] Inserted 43 hold buffers.

Slack with the sign-off SDC, one corner at a time, global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Failing endpoints
   * - func ``ss_100C_1v60``
     - -4.92
     - -10.68
     - 0.07
     - 32 setup
   * - func ``ff_n40C_1v95``
     - 0.00
     - 0.00
     - -0.09
     - 16 hold
   * - shift ``ss_100C_1v60``
     - 0.00
     - 0.00
     - -7.28
     - 2 hold
   * - shift ``ff_n40C_1v95``
     - 0.00
     - 0.00
     - -2.83
     - 26 hold

Three causes stand behind these figures.

- The two scan paths ``scan_in[2]`` and ``scan_in[3]`` into the lane-domain
  flops that start chains 2 and 3 cannot meet both modes. In ``func`` their
  crossing bound of 13.333 ns is already used up by the input delay counted
  from the 6 ns core tree, and in ``shift`` they need about 3 ns of hold
  delay at ``ff_n40C_1v95``, which the repair at global routing removed
  again (18 of its 26 removed buffers). The chain order must start every
  chain on a core-domain flop.
- The other 30 functional setup misses are at most 0.12 ns, at
  ``u_pass_core/u_branch_0/u_channel_estimator/norm_product[39]``, with
  others in the branch 2 estimator. They come from the 1.78 ns skew of the core tree.
- The flow repairs hold only in the functional mode and in one session with
  both corners. At global-route parasitics 16 endpoints miss hold by up to
  0.09 ns at ``ff_n40C_1v95``, the worst at SRAM ``din0`` and ``addr0``
  pins, and in ``shift`` 24 endpoints besides the two scan paths miss by up
  to 0.20 ns, the worst at the first synchronizer stages of the lane 0 and
  lane 1 read pointers. ``make shift-hold`` must run again after the repair at
  global routing, and the functional hold margin at the SRAM pins should be
  raised.

Detailed routing
----------------

``do-5_2_route`` was started on this database and stopped by hand during
its third iteration, so that the session could end with every run
finished. Pin access and track assignment took 13 min, and each of the
first two iterations took 13 to 14 min on 8 threads (9.6 GB)::

    [INFO DRT-0199]   Number of violations = 94335.
    [INFO DRT-0199]   Number of violations = 55397.
    Viol/Layer        mcon   met1    via   met2   met3   met4   met5
    Metal Spacing        0  13975      0   1146    658     27      7
    Short                1  38267      3    701    458     42      7

Of the 55,397 markers after iteration 1, 52,242 are met1 shorts and
spacing. The router put 2.49 m of its 6.16 m of wire on met1 (40%), while
the global router left met2 and met3 at 27% and 20% of their capacity. The
next run should raise the met1 adjustment (0.6 in place of 0.45) so that the
global routes, and with them the guides, move to met2 and met3. No database
was written by the stopped router, so ``5_1_grt.odb`` is the latest
database of the run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ``ss_100C_1v60`` func (ns)
     - Overflow
     - Router markers
   * - global routing
     - -4.92
     - 0 (one gcell after repair)
     -
   * - detailed routing, iteration 0
     -
     -
     - 94,335
   * - detailed routing, iteration 1 (stopped)
     -
     -
     - 55,397
