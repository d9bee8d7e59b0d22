Scan chains
===========

Every flop of Pinite-TEQ is on one of 16 scan chains, from ``scan_in[i]`` to
``scan_out[i]``. In ``shift`` (``test_mode`` and ``scan_en`` at 1) the lane
and register clock muxes select ``clk_core``, so every chain shifts at 25 MHz
from the ``clk_core`` pin. Below each mux the lane domains and the register
domain still have clock trees of their own, so a chain that passes between
trees does so through a lockup latch.

Scan insertion takes two flow hooks. ``flow/scripts/scan_replace.tcl`` runs at
the floorplan (``POST_FLOORPLAN_TCL``) and swaps every flop for its scan twin
(``sky130_fd_sc_hd__sdf*`` and ``sky130_fd_sc_hd__sedf*``).
``flow/scripts/scan_stitch.tcl`` runs after global placement and builds the
chains by location:

.. code-block:: make

   export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

The stitching hook reads the chain count from ``PINITE_SCAN_CHAINS``. It is
not run from ``POST_GLOBAL_PLACE_SKIP_IO_TCL`` because the pins are placed at
the floorplan, so that step places no cells and the flops have no location
yet.

Clock trees
-----------

Each scan flop's ``CLK`` net is traced back through buffers, inverters and
clock gates (``sky130_fd_sc_hd__sdlclkp`` in the branch units) to a clock mux
or a clock port. The flops of a gated branch belong to the core tree.

.. list-table::
   :header-rows: 1

   * - Tree
     - Root
     - Flops (``TAPS`` = 2)
   * - ``core``
     - port ``clk_core``
     - 7,212
   * - ``lane0`` to ``lane3``
     - ``u_lane_clock_mux_N``
     - 208 each
   * - ``reg``
     - ``u_reg_clock_mux``
     - 80

A flop whose tree ends anywhere else is stitched as a tree of its own, named
after the cell where the trace stopped, and shows up in the hook's list of
trees.

Chain order
-----------

The flops are sorted along a Hilbert curve of 1024 by 1024 cells stretched
over the core, so that each step of a chain is short and each chain covers a
compact region. The lane and register trees are small clusters. To keep each
of them in one piece, all their flops are sorted at the position of their
tree's centroid and, within it, by their own position. A chain then enters
and leaves such a cluster once, unless a cut between two chains falls inside
it.

The sorted list is cut into 16 chains. With ``N`` scan flops, the first
``N mod 16`` chains get ``floor(N / 16) + 1`` flops and the others
``floor(N / 16)``, so the lengths differ by at most one flop. Chain 0 starts
at the beginning of the curve.

The curve leaves some long steps where it crosses itself or a sparse region,
so each chain is then shortened by reversing any segment of up to 60 flops
whose ends cross (a windowed 2-opt, at most four passes). A change of clock
tree is priced as 1 mm of wire in this step, so it never adds a lockup. On the
``TAPS`` = 2 placement it cut the flop-to-flop wiring from 170 mm to 134 mm. A
window of 200 flops gave 132 mm in twice the time.

Every chain starts and ends on a flop of the ``clk_core`` tree next to its
own ports. The scan ports are timed against ``clk_core`` in both modes, and a
lane-domain flop at either end would face a scan port across an asynchronous
crossing in ``func`` and the lane tree's extra insertion delay in ``shift``.
Before the curve is cut, the hook therefore reserves for each chain the free
``clk_core`` flop nearest its ``scan_in`` port and the one nearest its
``scan_out`` port, and puts them at the two ends of that chain. A flop of a
synchronizer pair is never reserved. On the ``TAPS`` = 2 placement these
flops lie 400 to 660 um from the ports at the south centre, against up to
3 mm when the chain ended wherever the curve was cut (run grid1 missed shift
setup at ``scan_out[5]`` by 0.036 ns, and ``scan_in[4]`` reached a flop
across the die).

The first stage of every synchronizer is followed on its chain by its own
second stage, so that in both modes it drives one flop and nothing else, and
never a lockup latch. The stitching hook moves each second stage behind its
first stage after ordering and again after shortening each chain, and never
cuts a chain between the two.

A chain must not end on the first stage of a synchronizer either, which is a
flop named ``first_stage`` in a ``sync_2ff``, ``reset_sync`` or
``reset_level_sync`` instance. The reserved end flops are never such a stage.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Pin
     - Connected to
   * - ``SCD`` of the first flop of chain ``i``
     - port ``scan_in[i]``
   * - ``SCD`` of every other flop
     - ``Q`` of the previous flop, or of the lockup latch between them
   * - ``SCE`` of every scan flop
     - port ``scan_en`` (the output of its port buffer if placement added one)
   * - port ``scan_out[i]``
     - ``Q`` of the last flop of chain ``i``

The RTL ties every ``scan_out`` bit low. The hook removes that tie cell, and
any port buffer behind it, before it connects the port. Shift data is always
taken from ``Q``, never from ``Q_N``.

Lockup latches
--------------

Wherever a chain passes from one clock tree to another, a
``sky130_fd_sc_hd__dlxtn_1`` is inserted between the two flops.

.. list-table::
   :header-rows: 1

   * - Pin
     - Connected to
   * - ``D``
     - ``Q`` of the launching flop
   * - ``GATE_N``
     - the clock net at the launching flop's ``CLK`` pin
   * - ``Q``
     - ``SCD`` of the capturing flop, on net ``scan_lockup_C_K_q``

The latch is transparent while the launching clock is low and holds while it
is high, so the capturing flop on the other tree sees the launched bit until
half a cycle after the launching edge. A latch adds no shift cycle. Latches
are named ``scan_lockup_C_K`` (chain ``C``, ``K``-th latch of that chain) and
placed beside the launching flop.

After stitching, the hook runs ``detailed_placement`` to legalize the latches
with the rest of the design, and ``global_connect`` to connect their supplies.
The flow's own detailed placement follows later.

Reports
-------

The hook writes two files to the results folder and prints a line for every
tree and every chain.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``scan_chains.rpt``
     - one line a chain: chain, length, lockup count, first flop (next to
       ``scan_in``), last flop (next to ``scan_out``), followed by one
       indented line per lockup with its name and the two trees
   * - ``scan_chains.txt``
     - one line a chain: chain and length, for ``scripts/scan_shift.sh --expect``

``scripts/scan_chains.tcl`` traces the chains again in any later database,
through the buffers that repair adds, and fails unless every scan flop is on
exactly one chain, no plain flop is left, the lengths differ by at most one,
a lockup gated by the launching tree stands at every change of tree, no chain
ends on a first stage and every ``SCE`` is driven from ``scan_en``. Run it
from the checkout as follows:

.. code-block:: sh

   SCAN_DB=build/flow/results/sky130hd/pinite_teq/base/3_place.odb \
   SCAN_REPORT=build/scan/trace.rpt SCAN_LENGTHS=build/scan/trace.txt \
   openroad -exit -no_init scripts/scan_chains.tcl

It was seen to fail on a copy of the stitched database with one lockup
bypassed and one ``SCE`` left open
(``chain 0 passes from u_lane_clock_mux_3/u_mux to clk_core without a lockup``
and ``SCE of ... is not driven from scan_en``), and on a copy whose last flop
of chain 5 was renamed to a first stage
(``chain 5 ends on a synchronizer first stage``). With that flop renamed
before stitching, the hook moved it off the end of the chain and the trace
passed.

Results
-------

These figures come from the ``TAPS`` = 2 netlist. The hook ran inside the
flow's global placement step (``make do-3_3_place_gp`` with
``POST_GLOBAL_PLACE_TCL`` set), followed by the flow's resize and detailed
placement steps, and in a separate OpenROAD session on a copy of the same
global placement.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - scan flops
     - 8,124, no plain flop left
   * - chains
     - 16, twelve of 508 flops and four of 507
   * - lockup latches
     - 9
   * - hook run time
     - 10 to 13 s, legalization included
   * - flop-to-flop scan wiring (Manhattan)
     - 134 mm, 16.5 um a step on average, longest step 1.23 mm
   * - ``check_placement`` after a further ``detailed_placement``
     - passed
   * - HPWL after the flow's detailed placement
     - 3.681 m, against 3.444 m for the same netlist without chains
   * - buffers added by ``repair_design``
     - 1,293, against 492 without chains
   * - ``scripts/scan_chains.tcl`` on ``3_5_place_dp.odb``
     - passed, lengths equal to ``scan_chains.txt``
   * - ``scripts/scan_shift.sh`` on the netlists after stitching and after
       ``3_5_place_dp``
     - ``SCAN PASS``, every length equal to ``scan_chains.txt``

The simulation has no clock-tree delay, so it shows the connections and the
lengths but does not exercise the lockup latches' timing. That is left to the
``shift`` mode timing at sign-off.

The wires from the ports at the south edge to the chains in the north of the
core are long (up to 3.4 mm). They are left to the flow's repair, since the
shift clock has a 40 ns period.
