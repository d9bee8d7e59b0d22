Trial synthesis at TAPS 2, 3 and 4
==================================

The RTL at commit ``3b8fbbc`` was synthesized three times with identical
settings, with ``TAPS`` changed in a copy of the package in
``build/flow/tapsN`` (``make synth-taps`` repeats it). The settings are those
of ``flow/config.mk``: hierarchical synthesis with every module kept,
``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE``, the
typical Liberty view and an ABC clock of 13,333 ps. Logic cells leave out
buffers and tie cells, as the size check counts them.

.. list-table::
   :header-rows: 1

   * - Run
     - TAPS
     - Cells
     - Logic cells
     - Flops
     - Cell area (um2)
     - Synthesis time
     - Peak memory
   * - ``taps2``
     - 2
     - 222,943
     - 217,636
     - 7,672
     - 1,174,470
     - 3 min 46 s
     - 0.53 GB
   * - ``base`` (package unchanged, equal to the TAPS = 3 copy)
     - 3
     - 284,072
     - 277,037
     - 9,440
     - 1,498,873
     - 4 min 34 s
     - 0.71 GB
   * - ``taps4``
     - 4
     - 351,049
     - 342,413
     - 11,192
     - 1,822,420
     - 5 min 36 s
     - 0.85 GB

Each tap adds about 63,000 cells. No tap count comes near the planned 38,000
cells, and all three exceed the locked ceiling, which lets the synthesized
netlist hold 1.5 x 76,000 = 114,000 logic cells. The nearest to the plan is
``TAPS`` = 2, at 5.7 times the estimate.

The synthesis report (``build/flow/reports/sky130hd/pinite_teq/base/synth_stat.txt``)
puts most of the cells in the four branches:

.. list-table::
   :header-rows: 1

   * - Module (each instance)
     - Cells at TAPS = 3
   * - ``sic_equalizer`` (4)
     - 33,006
   * - ``channel_estimator`` (4)
     - 25,878
   * - ``combiner``
     - 14,126
   * - ``soft_mapper``
     - 5,055
   * - ``pass_engine``
     - 4,459
   * - ``soft_demapper``
     - 4,463
   * - ``energy_unit``
     - 4,220
   * - ``gain_unit``
     - 3,966
   * - ``register_file``
     - 3,259
   * - ``block_assembler``
     - 2,584

The synthesis settings move the count a long way. At commit ``af8b51c``
(``TAPS`` = 3) the flow's settings gave 296,416 cells (289,459 logic, cell
area 1,533,722 um2), and the stock ORFS settings (ABC speed script, the kit's
adder map, no ``-noabc``, run ``stock3``) gave 104,828 cells (99,183 logic,
cell area 1,120,707 um2) in 12 min 37 s. So the flow's settings take 2.9
times the cells and 37% more area. The stock netlist lies within the ceiling,
and the flow's does not. Which settings the design keeps is decided on the
placed timing of both, which has been measured only for the flow's settings
(``runs/runs.csv``).

Choice of TAPS
--------------

The same three tap counts were synthesized again at commit ``957122e`` with
the stock settings (ABC speed script and the kit's adder map, runs
``stock_t2b``, ``stock_t3`` and ``stock_t4``):

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Buffers and ties
     - Cell area with macros (um2)
   * - 2
     - 75,375
     - 3,740
     - 3,578,708
   * - 3
     - 96,747
     - 4,781
     - 3,808,600
   * - 4
     - 118,009
     - 5,739
     - 4,039,377

With either setting ``TAPS`` = 2 comes nearest the planned 38,000 cells, so
the package sets ``TAPS`` = 2 from commit ``d7f9ae1``. With the flow's
settings that netlist has 212,256 cells (run ``base`` at ``d7f9ae1``). The
plan's estimate rests on about 310 cells for each real multiplier. A
registered 16 x 12 multiplier alone took 756 cells on this kit with Yosys's
Booth mapping and ABC, and 1,036 without Booth, in a one-off Yosys run at the
typical corner whose script is not kept. The estimate is therefore about half
of what the plan's multiplier count needs at any setting.
