First full-size placement
=========================

The run ``base`` took the RTL at commit ``af8b51c`` (``TAPS`` = 3) through
``make ci-place``: synthesis, floorplan, power grid, taps, scan flop
replacement and placement with the settings of ``flow/config.mk``, on 8
threads. The placed timing comes from ``make report-place``, which reads
``3_place.odb`` with the ``ss_100C_1v60`` views, the functional SDC with
``scan_en`` held at 0, placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 4 min 34 s
     - 0.7 GB
   * - floorplan, macros, taps, grid
     - 1 min 16 s
     - 1.4 GB
   * - global placement (timing driven)
     - 15 min 35 s
     - 2.9 GB
   * - repair after placement
     - 1 min 35 s
     - 2.0 GB
   * - detailed placement
     - 3 min 46 s
     - 2.0 GB
   * - whole ``make ci-place``, with the timing report
     - 27 min 54 s
     -

The synthesized netlist has 296,416 cells, so the core is 3,860.78 by
2,415.36 um (``doc/floorplan.rst``). After placement the design holds
395,992 instances besides the macros: 86,982 taps, 19,078 buffers and 240
tie cells among them, for a utilization of 49.1%.

``make report-place`` reported::

    tns max -115.67
    wns max -2.44
    worst slack min 0.36
    report_placed: path -2.445 ns u_pass_core/u_branch_0/u_sic_equalizer/weight_qi[5]$_DFF_P_/Q -> u_pass_core/u_combiner/combined_q[4]$_SDFF_PN1_/D
    report_placed: path -2.123 ns u_pass_core/u_branch_0/u_sic_equalizer/weight_ii[16]$_DFF_P_/Q -> u_pass_core/u_combiner/combined_i[12]$_SDFF_PN1_/D

Every failing endpoint of the 30 worst is a ``combined_i`` or ``combined_q``
bit of the combiner, and every one starts at a weighted product of branch 0,
the northmost branch. The worst path is 14.82 ns of data against 12.37 ns
required. It runs through about 55 levels of two- and three-input gates of
the combiner's adder tree and 15 placement buffers, so it is mostly logic.
The combiner stage (edge 5 of the pass pipeline) holds the branch sums, the
four-way sum and the saturation in one cycle, and the flow's synthesis
settings (no adder map) build its adders as ripple chains of ``nand2``.
Cause and fix are for the next runs: either the four-way sum is split over
edges 5 and 6, or synthesis keeps a fast adder for it.

Hold at this stage is 0.36 ns, with ideal clocks. The slew report lists 13
pins up to 1.09 ns against the SDC's 1.0 ns and five SRAM ``dout0`` pins at
their 0.03 pF limit. These are left to the repair after the clock tree.

``make early`` (``signoff run --early`` on ``3_place.odb``) gave SIGNOFF
PARTIAL with lock, sdc, constrained, exceptions and the tap rule passed, in
3 min 56 s. ``make check-floorplan`` passed all 89 items.

CI run from a fresh clone
-------------------------

``bash .ci/run`` was then run with ``CI=true``, no ``HOME`` and no standard
input, in a fresh clone of commit ``11094aa``, whose RTL had changed in the
branch units, combiner and soft mapper since ``af8b51c``. It passed in
1,981 s (33 min), against the 20 min that CI aims at. Global placement alone
took 17 min 59 s (2.7 GB), synthesis 5 min 8 s, detailed placement 2 min 34 s
and the early check about 3 min 15 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``af8b51c``
     - ``11094aa``
   * - cells at synthesis
     - 296,416
     - 275,630
   * - core (um)
     - 3,860.78 x 2,415.36
     - 3,817.08 x 2,388.16
   * - placed setup WNS at ``ss_100C_1v60``
     - -2.44 ns
     - -0.035 ns
   * - placed setup TNS
     - -115.67 ns
     - -0.03 ns
   * - failing setup endpoints
     - (not counted)
     - 1
   * - placed hold WNS
     - 0.36 ns
     - 0.31 ns

The one failing path at ``11094aa`` is
``u_soft_mapper/mean[0][13]$_DFFE_PP_/Q -> u_soft_mapper/square[0][33]$_DFFE_PP_/D``
(-0.035 ns), the soft mapper's squaring stage. The combiner's paths now lead
the passing ones, from ``u_pass_core/u_combiner/recip[3]`` to
``estimate_i`` at +0.31 ns. The early check passed sdc, exceptions,
constrained and the tap rule (lock was not applicable outside the
workplace), and ``check_floorplan.py`` passed all 89 items.
