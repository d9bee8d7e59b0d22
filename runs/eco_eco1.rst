Post-route ECO of run eco1
==========================

Run ``eco1`` ran the steps of ``make eco FLOW_VARIANT=eco1 NUM_CORES=4`` on a copy of the
routed database of run ``base`` (``5_route.odb``, kept as
``5_route_pre_eco.odb``), with ``flow/scripts/eco.tcl`` and ``flow/eco.mk``.
Parasitics come from OpenRCX with the kit's maximum RC rules at
``ss_100C_1v60`` and its minimum RC rules at ``ff_n40C_1v95``. The stage
repairs slew, capacitance, setup and hold in the functional mode and hold in
scan shift, legalizes only the new and resized cells, removes the wires of
every net whose pins changed, routes those nets globally and in detail,
repairs antennas and fills.

Cause and fix
-------------

The routed database of run ``base`` misses functional setup by 0.477 ns on
10 endpoints, all on wires across the die (``ring_rd_addr[38]``,
``block_assembler/distance[28]``). It has 711 pins over the 1.0 ns slew
limit and 7 over their capacitance limit, most of them antenna diodes that
the router's antenna repair added after the last repair of the flow.
``repair_design`` resized 444 cells and added 92 buffers, which brought setup
to -0.387 ns; ``repair_timing -setup`` then closed it on estimated parasitics
with 5 buffers removed, 1 added, 5 cells resized and 2 pin swaps.

The setup repair removed buffers on scan paths, which the functional mode
does not time because ``scan_en`` is held low there. Shift hold at
``ff_n40C_1v95`` then read -0.045 ns on 3 endpoints; the shift session
repaired it with 4 hold buffers.

Figures
-------

Timing from the stage's own sessions (OpenSTA, kit extraction rules, 5%
derates). The repaired column is on estimated parasitics for the changed
nets, before they were routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``5_route_pre_eco.odb``)
     - Repaired, functional session
     - Repaired, shift session
   * - func setup WNS at ss
     - -0.477 ns, 10 endpoints, TNS -2.41 ns
     - +0.028 ns
     - not timed
   * - func hold WNS at ff
     - +0.058 ns
     - +0.057 ns
     - not timed
   * - shift setup WNS at ss
     - +11.473 ns
     - +11.473 ns
     - +11.473 ns
   * - shift hold WNS at ff
     - +0.058 ns
     - -0.045 ns, 3 endpoints
     - +0.054 ns
   * - slew violations
     - 711
     - 2
     - 1
   * - capacitance violations
     - 7
     - 1
     - 1

Lines from the functional session::

    [INFO RSZ-0034] Found 526 slew violations.
    [INFO RSZ-0036] Found 29 capacitance violations.
    [INFO RSZ-0039] Resized 444 instances.
    [INFO RSZ-0038] Inserted 92 buffers in 180 nets.
    eco: 1700 nets changed, wires of 1607 removed (180 s)

Detailed routing of the shift session reached 0 markers after the first
call. The antenna checks after each call found 55, 8 and 1 nets, and the
repair inserted 195, 30 and 2 diodes.

Stage time
----------

On 4 threads, with other jobs loading the machine (load average 8 to 10):

.. list-table::
   :header-rows: 1

   * - Session
     - Time
   * - shift report on the input, with extraction
     - 2.8 min
   * - functional repair
     - 3.1 min
   * - shift report after the functional repair, with extraction
     - 2.9 min
   * - shift repair, global routing
     - 2.2 min
   * - first detailed routing (pin access about 15 min)
     - 26.7 min
   * - antenna rounds 1 and 2, each a full detailed routing
     - 21.2 and 18.4 min

What failed on the way
----------------------

Run ``eco1`` itself stopped after 87 minutes, at the last
``check_placement`` after fill, so no ``5_route.odb`` was written::

    [INFO DPL-0001] Placed 539661 filler instances.
    [WARNING DPL-0011] Padding check failed (1).
     u_block_buffer_1/u_ram_even/u_macro_70
    [ERROR DPL-0033] detailed placement checks failed.

``flow/scripts/pre_global_route.tcl``, which the stage sources before global
routing, sets the tie cell padding again, and the buffer that
``repair_design`` had put at the SRAM output beside a tie cell failed its
check. The padding is now dropped after global routing. This fix has not run
yet, and neither have the report sessions on the result.

Three first attempts stopped, each fixed in the script before this run:

- ``global_route -start_incremental`` around the repair stopped in
  ``repair_timing`` with ``[ERROR GRT-0703] No segment was found in the
  routing that connects to the pin position``. The guides of the routed
  database do not reach every pin. The stage now removes the wires of the
  changed nets and runs ``global_route``, which routes only the nets without
  wires (1,704 nets in 18 s).
- ``detailed_route`` stopped with ``[ERROR DRT-1010] Unsupported
  non-orthogonal wire begin=(3483.81, 1081.37) end=(3490.71, 1081.03), layer
  met1 on net u_soft_mapper/net34911``, on a net that the repair did not
  touch. OpenRCX had reordered the wires of every net in the repair session,
  and that database was written. Extraction now runs only in report sessions,
  which write the SPEF that the next repair session reads.
- OpenSTA in one session could not switch from the functional to the shift
  constraints: an input delay with a reference pin can't be unset, and
  reading the second SDC crashed in ``enqueueRefPinInputDelays``. Each
  session now holds one mode.

Open and unchecked
------------------

- No ECO'd database exists yet, so the stage's figures after routing, the
  finish stage and the sign-off slack check (and with it the 50 ps agreement
  with sign-off) were not run.
- Each antenna round costs a full detailed routing (pin access alone took
  about 15 minutes on 4 threads). Repairing antennas on the global routes of
  the changed nets before the first detailed routing, as
  ``flow/scripts/post_global_route.tcl`` does, was not tried.
- ``repair_antennas`` legalizes its diodes with the other cells unlocked.
  Whether it moved any cell that the repair left alone was not checked.
- The slew and capacitance after the diodes of the antenna rounds, and the
  ``tt_025C_1v80`` corner that sign-off also times, were not repaired.
- An earlier attempt saw ``[WARNING DPL-0011] Padding check failed (1)`` on
  a new buffer beside a tie cell, which is why the stage checks the placement
  again without the padding. Whether such a cell breaks npc.2 was not
  checked by DRC.
- The stage extracts with the kit's own maximum and minimum RC rules, the
  ones that sign-off names, and not with the platform's
  ``rcx_patterns.rules``, which holds one nominal corner.
