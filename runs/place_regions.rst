Placement regions for the assembler and the pass engine
=======================================================

Run grid1 missed functional setup by 0.622 ns from
``u_ring_writer_2/event_marker`` to ``u_block_assembler/ready_start[25]``.
Of the 12.8 ns of that path, about 7.9 ns sits in buffers that drive long
wires inside the assembler, whose 2,481 cells were spread over 1,771 x
1,132 um on the placement of run base. The first idea was to hold the
assembler and the pass engine in boxes east of the buffer block at mid
height. The runs were made on the netlist of run base at 4 threads, with the
repair margins of ``06b1736``.

Attempts
--------

Run ``fence1`` created the regions in the floorplan. The global placer then
counts every fixed and dummy instance of the die against the region's
67,600 um2 and diverges::

    [INFO GPL-0017] Fixed instances area:       3077475.293 um^2
    [INFO GPL-0019] Utilization:                    -0.871 %
    [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Run ``fence2`` made the regions after global placement instead, moved each
module's cells into its box with their relative positions kept, and left the
rest to repair and detailed placement. The module's connections to the rest
of the die then became long nets:

.. list-table::
   :header-rows: 1

   * - Placement repair
     - Time
     - Buffers
     - Area
   * - run base (no margins, no regions)
     - 96 s
     - 1,540
     - +0.6%
   * - run m1 (margins, no regions)
     - 618 s
     - 2,682
     - +0.9%
   * - run fence2 (margins, regions)
     - 2,132 s
     - 6,986
     - +2.3%

Detailed placement of run fence2 then failed its region check on 71 cells
(``DPL-0008``, ``DPL-0033``).

Outcome
-------

The regions were dropped. A stand-alone synthesis of the assembler showed
only 0.62 ns of slack from ``write_marker`` to ``ready_start`` before any
wire, so the path is mainly logic depth, and the fix belongs in the RTL: a
register stage on the ring-writer events at the assembler's inputs. Run m1
(margins alone) placed the functional paths at -0.57 ns worst (the combiner's
``recip`` to ``estimate``) against -0.76 ns on run citest, with the assembler
out of the 12 worst paths.

Not checked: timing of run fence2, since its detailed placement failed.
