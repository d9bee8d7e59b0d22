Synthesis settings at TAPS = 2
==============================

These runs chose the synthesis settings for the flow. Every one synthesized
the RTL of commit ``957122e`` with ``TAPS`` = 2 set in a copy of the package
(the committed package has held 2 since ``d7f9ae1``), through the project's
``flow/config.mk`` with only the synthesis variables overridden on the
command line, and placed it with the committed floorplan and placement hooks
at 4 threads. Placed timing is ``make report-place`` at ``ss_100C_1v60`` with
placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis settings
     - Cells
     - Buffers and ties
     - Cell area with macros (um2)
     - Placed WNS (ns)
     - Placed TNS (ns)
   * - ``stock_t2b``
     - ABC speed script, the platform's adder map
     - 75,375
     - 3,740
     - 3,578,708
     - -10.03
     - -7,484.6
   * - ``stock_t2n``
     - ABC speed script, empty adder map
     - 119,938
     - 6,281
     - 3,708,359
     - -3.79
     - -1,426.7
   * - ``stock_t2w``
     - ABC speed script, wrapped operators (Booth and Han-Carlson)
     - 124,087
     -
     - 3,737,524
     - global placement crashed
     -
   * - ``base``
     - the committed settings: ``-noabc``, ``ABC_AREA = 1``, empty adder map
     - 212,256
     - 4,721
     - 3,872,941
     - see ``runs/runs.csv``
     -

With the platform's adder map every adder is a ripple chain of
``sky130_fd_sc_hd__fa_1`` cells at about 1.1 ns each, and ABC can't
restructure them. The worst path of ``stock_t2b`` runs from
``u_branch_2/current_tap_sum[5]`` through 14 full adders of the interference
multiplier to ``u_sic_equalizer/product_common[28]`` and arrives at
22.48 ns against 12.45 ns required::

    u_pass_core/u_branch_2/u_sic_equalizer/product_common[28]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.45   22.48  -10.03 (VIOLATED)

Without the adder map ABC restructures the adders, but the weighting
multipliers of the SIC equalizer still arrive at about 16 ns::

    u_pass_core/u_branch_1/u_sic_equalizer/weight_qq[31]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.43   16.22   -3.79 (VIOLATED)

The wrapped operators need ``OPENROAD_HIERARCHICAL = 1``, and OpenROAD then
stopped with signal 11 in global placement after 6 minutes.

The committed settings map the multipliers with Yosys's own Booth and
prefix-adder structures. At TAPS = 3 they placed at -0.035 ns (``ci clone`` in
``runs/runs.csv``), inside the 5% target, but they give 2.8 times the cells
of ``stock_t2b`` and 1.8 times those of ``stock_t2n``. The flow keeps them,
because they are the only settings that meet the placed timing target, and
the size check stays open (``signoff/pending``). A smaller netlist needs
either a multiplier structure that ABC maps for speed, or RTL that splits the
16 x 16 weighting products over two stages within the 8-cycle pass latency.

Booth partial products
----------------------

The RTL of ``cb636c1`` was synthesized three more times with Yosys's
``booth`` pass (``synth -booth``), which maps each multiplier to radix-4
Booth partial products summed by a carry-save tree, in place of the array of
prefix adders that the committed settings built for every row. ``ABC_AREA =
1`` and the empty adder map were kept. Each was placed with the floorplan and
placement hooks of this commit at 4 threads, including the scan stitch that
starts and ends every chain on a ``clk_core`` flop.

.. list-table::
   :header-rows: 1

   * - Run
     - ``SYNTH_ARGS``
     - Cells
     - Logic cells
     - Cell area with macros (um2)
     - Placed WNS (ns)
     - Placed TNS (ns)
     - Setup endpoints missed
   * - ``bn``
     - ``-noabc -booth``
     - 173,960
     - 169,002
     - 3,737,185
     - -0.88
     - -3.70
     - 10
   * - ``ba``
     - ``-booth``
     - 130,816
     - 126,581
     - 3,566,349
     - -1.02
     - -33.41
     - 65
   * - ``bt``
     - ``-booth -arith_tree``
     - 130,498
     - 126,239
     - 3,566,758
     - -1.07
     - -29.93
     - 68

The worst path of ``ba`` is no multiplier. It runs from the slot-order
register of the block assembler through its fanout buffers and a 10-bit
subtraction, and most of its 13.5 ns is buffering and wire::

    report_placed: path -1.024 ns u_block_assembler/youngest_slot$_DFFE_PN0P_/Q -> u_block_assembler/distance[29]$_DFF_PN0_/D
    report_placed: path -0.816 ns u_pass_core/u_combiner/recip[3]$_DFFE_PP_/Q -> u_pass_core/u_combiner/estimate_q[4]$_DFF_P_/D

Placement runs no timing repair, and the repair after the clock tree sizes
such paths. The flow therefore takes ``SYNTH_ARGS = -booth``: 38% fewer cells
than the committed netlist, so the tree, the repairs and detailed routing
have less to do, and 126,581 logic cells against the size ceiling of 114,000
(the miss stays in ``signoff/pending``). ``-arith_tree`` gained nothing here.

One more run, ``bs``, kept ``-booth`` and took ABC's speed script
(``ABC_AREA = 0``). It gave 117,464 cells, of which 107,965 are logic cells,
inside the ceiling, but placed at -3.63 ns with 757 endpoints missed. Its
worst paths are the weighting products and the interference sum of the SIC
equalizer::

    report_placed: path -3.633 ns u_pass_core/u_branch_3/u_sic_equalizer/equalized_i[3]$_SDFF_PN1_/Q -> u_pass_core/u_branch_3/u_sic_equalizer/weight_ii[29]$_DFF_P_/D
    report_placed: path -3.505 ns u_pass_core/u_branch_1/u_sic_equalizer/product_common[0]$_DFF_P_/Q -> u_pass_core/u_branch_1/u_sic_equalizer/interference_q[29]$_DFF_P_/D

That is 27% of the period, more than repair recovers, so the flow stays with
the area script.
