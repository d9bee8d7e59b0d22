Placement at TAPS = 2
=====================

Run ``base`` at commit ``3f99cec`` placed the ``TAPS`` = 2 netlist
synthesized from the RTL of ``d7f9ae1`` (212,256 cells) with the flow settings and the scan stitching of
``flow/scripts/scan_stitch.tcl``. The RTL changes up to ``cb636c1`` came
after its synthesis and touch two control paths only. Timing was read with
``flow/scripts/report_placed.tcl`` at ``ss_100C_1v60``, with placement
parasitics and ideal clocks, and with ``scan_en`` left free as the flow
leaves it.

The floorplan sized the core from the synthesized areas::

    floorplan: cells 1118499 um2, macros 2751559 um2, core 3668.96 x 2295.68 um, utilization 45.95%
    floorplan: die 3689.20 x 2317.44 um

The placed timing::

    tns max -3.61
    wns max -0.57
    report_placed: setup violations 11, hold violations 0
    worst slack min 0.43

Every setup miss is a scan shift path: the scan data input of a flop whose
previous chain member lies far away, or a ``scan_out`` port whose last chain
flop sits up to 1.2 mm from the south edge. The worst ones::

    scan_out[8] (output)                    2.93    3.50   -0.57 (VIOLATED)
    u_soft_mapper/stream_index[6]$_DFFE_PN0P_/SCD (sky130_fd_sc_hd__sdfrbp_1)   12.09   12.48   -0.39 (VIOLATED)
    u_pass_core/u_pass_engine/slot_floor_energy[22]$_DFFE_PN0P_/SCD (sky130_fd_sc_hd__sdfrbp_1)   12.09   12.47   -0.38 (VIOLATED)

No functional data pin misses. In mode ``shift`` these paths have a 40 ns
period, and in mode ``func`` sign-off holds ``scan_en`` at 0, so they need
buffering only where the timing repair after the clock tree finds them. The
placed timing is within 5% of the period (-0.67 ns), which was the target
for this stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - TAPS = 3, run ``ci clone`` (``11094aa``)
     - TAPS = 2, run ``base`` (``d7f9ae1`` netlist)
   * - cells after synthesis
     - 275,630
     - 212,256
   * - placed WNS
     - -0.035 ns
     - -0.57 ns (scan shift paths only)
   * - placed TNS
     - -0.03 ns
     - -3.61 ns
   * - hold WNS
     - 0.31 ns
     - 0.43 ns
   * - core
     - 9,115,802 um2
     - 8,422,758 um2

The layout picture ``runs/layout.png`` was rendered from this placement with
KLayout from a DEF written by OpenROAD.
