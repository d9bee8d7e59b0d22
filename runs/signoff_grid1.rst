Sign-off of run grid1
=====================

``signoff run signoff/pinite_teq.toml -D variant=grid1 -j 6 --record`` ran
on the routed GDS of run ``grid1`` (``runs/route_grid1.rst``) at commit
``e4c8882``, in both modes, in 49 minutes. It wrote the first
``runs/signoff.csv``. The verdict::

    SIGNOFF FAIL pinite_teq (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, placement, routing, antenna, power, drc, corners, parasitics, sdc, constrained, exceptions, record; open: size, crossings, macros, grid, ir, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every check listed as failed failed only on its own ``signoff/pending`` row,
which said that the check had not run (``nothing fails under the pending
row``): each of them passed in substance, DRC with the kit's deck and LVS
apart from the supply fault included. The open checks and their figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ``size``
     - 126,570 logic cells against 114,000
     - the netlist of ``runs/synthesis_settings.rst``
   * - ``crossings``
     - two synchronizer first stages drive a scan lockup latch
     - stitch order; fixed in ``b7e572f``
   * - ``macros``, ``grid``, ``lvs``, ``ir``
     - every SRAM ``vccd1`` and ``vssd1`` off the grid, VDD and VSS in 11 pieces
     - the SRAM macro grid; fixed in ``e4c8882``
   * - ``slack``
     - func setup -0.622 ns at ``ss_100C_1v60``, 12 of 18,841 endpoints (TNS
       -3.07 ns); ``scan_out[5]`` output setup -0.036 ns; hold met (+0.049 ns)
     - ``u_ring_writer_2/event_marker`` to ``u_block_assembler/ready_start``
       across the die
   * - ``clocks``
     - clock pin slew 263 ps at ``tt_025C_1v80`` against 150 ps, 2,374 of
       8,136 pins
     - leaf buffers drive clusters of up to 30 sinks within 100 um
   * - ``electrical``
     - 680 pins over the 1.0 ns slew limit (worst 1.565 ns, 450 of them
       antenna diode pins); SRAM ``dout0[10]`` 33.7 fF against 27.6 fF;
       ``scan_out[0]`` and ``scan_out[13]`` without a port buffer
     - diodes added after the last repair (a ``buf_2`` drove 15 of them);
       the stitch connects ``scan_out`` straight to a flop's output net

Main figures (``runs/signoff.csv``): power 161.83 mW, wire 4.75 m, cell area
1,021,800 um2, die 7,878,760 um2, setup slack -0.622 ns, hold slack
+0.049 ns, 40,989 timed endpoints.
