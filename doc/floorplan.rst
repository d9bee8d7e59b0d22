Floorplan
=========

The block is placed flat, with the lane receivers on the west edge, the
decoder links on the east edge and the register port on the north edge. The
floorplan hooks in ``flow/scripts`` derive every size below from the
synthesized netlist, the core's corners and the macros' LEF sizes, which they
find by query. The figures in this document come from the run ``base`` that
synthesized and placed the ``TAPS`` = 2 netlist with the flow of commit
``aafba42``, whose floorplan stage is logged in
``build/flow/logs/sky130hd/pinite_teq/base/2_1_floorplan.log``.

Core size
---------

The core is sized at 46% utilization, counted as standard-cell area plus
macro area over core area, with the core 1.6 times as wide as it is high.
``flow/scripts/floorplan.tcl`` measures both areas on the synthesized
netlist, rounds the width up to whole sites (0.46 um) and the height up to
whole rows (2.72 um), and leaves a margin of 22 sites and 4 rows (10.12 um and
10.88 um) for the pins.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard-cell area at synthesis
     - 811,907 um2 (130,816 cells)
   * - macro area (nine 683.10 x 416.54 um, one 479.78 x 397.50 um)
     - 2,751,559 um2
   * - core area at 46%
     - 7,746,665 um2 before rounding
   * - core
     - 3,520.84 x 2,203.20 um (aspect 1.598)
   * - die
     - 3,541.08 x 2,224.96 um
   * - utilization at the floorplan
     - 45.94%

The planned 38,000 cells would have given a core of 3.34 by 2.09 mm. The
synthesized netlist is 3.4 times that count and 1.8 times that cell area
(see ``runs/cell_count.rst`` and ``runs/synthesis_settings.rst``), so the core
is 5% wider and higher than planned.

Regions
-------

The buffer rows are stacked from the core's top and bottom edges inwards. Row
0 is placed with its top edge at the highest height of the form
6.9 k + 0.8 um below the core's top edge, and row 3 at the lowest such
height above the core's bottom edge plus one macro height, because SRAM top
edges on that grid routed cleanly where others overflowed. Rows 1 and 2 are
placed 60 um apart (plus grid rounding) about the middle, and the two pin
channels take the rest of the height.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent in this run
     - Rule
   * - lane strip
     - x 10.1 to 160.1 um
     - 150 um from the west core edge
   * - buffer block, west column (even ring addresses)
     - x 160.08 to 843.18 um
     - starts at the lane strip
   * - column gap
     - 60.26 um
     - at least 60 um, rounded up to whole sites
   * - buffer block, east column (odd ring addresses)
     - x 903.44 to 1,586.54 um
     -
   * - row 0 (branch 0, R0, pins south)
     - y 1,792.26 to 2,208.80 um
     - 5.28 um below the core top
   * - pin channel of rows 0 and 1
     - 232.1 um
     - what the core height leaves, halved
   * - row 1 (branch 1, MX, pins north)
     - y 1,143.66 to 1,560.20 um
     -
   * - gap of rows 1 and 2 (port 1, tied off)
     - 66.5 um
     - at least 60 um
   * - row 2 (branch 2, R0, pins south)
     - y 660.66 to 1,077.20 um
     -
   * - pin channel of rows 2 and 3
     - 232.1 um
     -
   * - row 3 (branch 3, MX, pins north)
     - y 12.06 to 428.60 um
     - 1.18 um above the core bottom
   * - branch column and centre-east
     - x 1,586.5 um to the east edge
     - logic, placed freely
   * - soft-symbol macro (MX, read port south)
     - x 2,767.82, y 1,716.36 um
     - 80 um from the north and east core edges
   * - channel-state macro (R0, read port north)
     - x 2,971.14, y 93.20 um
     - 80 um from the south and east core edges

Every macro has a hard placement keep-out of 4 um on each side, and the rows
are cut 4 um around it before the taps go in. Soft placement blockages keep
the global placer out of the 60 um column gap, the gap of rows 1 and 2, and
a 30 um strip at the west and east mouth of each pin channel. Global routing
overflowed at such mouths where the placer had filled the channels.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Placement
   * - ``laneN_*``
     - west, met3
     - 24 pins at a 10 um pitch, centred on row N, lane 0 northmost, in the
       order valid, marker, data 19 to 0, reset, clock from north to south
   * - ``llr_*``
     - east, met3
     - 5 um pitch, upwards from 5 um above the core's middle
   * - ``apr_*``
     - east, met3
     - 5 um pitch, downwards from 5 um below the core's middle
   * - ``reg_*``
     - north, met2
     - 8 um pitch, centred on the middle of the east half
   * - ``clk_core``
     - south, met2
     - at the centre
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
     - south, met2
     - 10 um pitch, westwards from the centre
   * - ``scan_out``
     - south, met2
     - 10 um pitch, eastwards from the centre

``flow/scripts/pins.tcl`` writes the west pin order for the lane receivers to
``pinite_teq_west_pins.csv`` in the run's results folder (pin, lane and
height of the pin's centre in um). ``make pin-order`` copies it to
``doc/generated/pinite_teq_west_pins.csv``, which holds the order of this run.

Power grid and routing
----------------------

The grid has met1 rails on every row, met4 straps of 1.6 um at a pitch of
27.14 um and met5 straps of 1.6 um at a pitch of 27.2 um, with the met5
straps as the block's supply pins. The met5 straps run out to the west and
east die edges, where the chip's grid joins them (Power feed in
``doc/integration.rst``). Over every SRAM a macro grid connects the met5
straps to the macro's met4 ``vccd1`` and ``vssd1`` pins. Signals route on
met1 to met5, with the clock on met3 to met5.

In run ``base``, fed at the strap ends alone, the static drop was about 7 mV
on each rail, an eighth of the 54 mV that the 3% limit allows, and nearly all
of it is along the met5 straps (``runs/ir_base.rst``). The straps cost half
of the met5 tracks and a fifth of the met4 tracks in the core.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed
database and fails when the utilization, aspect ratio, macro orientations and
positions, keep-outs, pin sides, scan plan, routing layers or supply
connections differ from the values above. On the floorplan of this run it
passed all 89 items.
