Static IR drop of run base
==========================

The drop had not been measured before. Sign-off's default feeds a net over
its block pins, which here are the whole length of every met5 strap, so it
shows almost no drop. The chip can only join the block's met5 straps at
their ends, because the block routes signals on met5, so ``[power]`` in
``signoff/pinite_teq.toml`` now gives the strap ends as the only sources:
81 straps of each net, fed at both the west and the east end.

Runs
----

Each run read the routed ``6_final.odb`` of run ``base`` (the grid of
``e4c8882``) and worked out the power afresh from the workload, with each
SRAM at its Liberty power plus 3 mW (7.17 mW for a 512-word macro).

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Database
     - Sources
   * - ``build/h4/signoff-ir``
     - run ``base``, met5 straps ending at the core edge
     - strap ends at x = 10.92 and 3,530.16 um
   * - ``build/h4/signoff-ir-ext``
     - variant ``h4ext``: run ``base`` with its supply wires and pins
       removed and the grid of ``57e9de2`` built again by ``pdngen``
     - strap ends at x = 0.8 and 3,540.28 um
   * - ``build/h4/signoff-ir-pins``
     - run ``base``
     - none (the block pins, the whole strap)

``signoff run signoff/pinite_teq.toml -D variant=base --only ir,grid -j 3
--out build/h4/signoff-ir`` reported::

    FAIL  ir           2 of 3 items passed, 486 s
            fail pending/*: nothing fails under the pending row pinite_teq:ir: remove the row
            note: static, with ideal supplies: VDD at the 162 points of power.sources; VSS at the 162 points of power.sources

    drop/VDD  0.38544 % (at most 3), 6.94 mV at ANTENNA_1106 (1967.88, 1161.44)
    drop/VSS  0.38272 % (at most 3), 6.89 mV at clkbuf_4_6__f_clk_core_regs (1966.5, 1164.16)

The only failure is the ``signoff/pending`` rows of ``ir`` and ``grid`` from
run ``grid1``, which no longer cover a failure. ``grid`` passed every item
on the routed database, both rails in one piece.

Results
-------

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - VDD
     - VSS
   * - met5 straps end at the core edge (run ``base``)
     - 324 strap ends
     - 6.94 mV, 0.385%
     - 6.89 mV, 0.383%
   * - met5 straps reach the die edges (``57e9de2``, variant ``h4ext``)
     - 324 strap ends
     - 7.04 mV, 0.391%
     - 7.00 mV, 0.389%
   * - met5 straps end at the core edge (run ``base``)
     - whole straps
     - 0.64 mV, 0.036%
     - 0.62 mV, 0.035%

The limit is 3% (54 mV). Fed along the whole straps, the worst pins are
SRAM supply pins and the drop is about a tenth of the drop at the strap ends,
so that figure says nothing about the chip's feed. At the strap ends both
rails have the same map. The drop grows from both fed edges towards the
middle, and every pin within 90% of the worst lies between x = 1,245 and
2,493 um and y = 536 and 1,613 um, with most of the cells there in
``u_pass_core/u_branch_1`` and ``u_pass_core/u_branch_2``. The worst pin is
at x = 1,968 um, y = 1,161 um. The largest drop in
each 250 um column, west to east, in mV on ``VDD``::

    1.8 2.6 4.1 5.0 6.6 6.1 6.9 6.9 6.8 6.7 6.2 5.3 4.0 2.3 0.6

Nearly all of the drop is along the met5 straps. A 1.6 um strap of 3,521 um
has 62.7 ohm, and the 81 straps of one net each carry about 1.3 mA spread
along their length, which gives about 10 mV at the middle for a uniform
load. The grid therefore needs no change for the drop. The straps were run
out to the die edges (``-extend_to_boundary`` on the met5 straps in
``flow/scripts/pdn.tcl``) so that the block's pins lie on its edge, where a
chip strap can meet them. The 10 um of extra strap adds 0.1 mV, and
``grid`` passed all seven items on variant ``h4ext``.

Current
-------

Sign-off does not judge current density. Read from ``ir/VDD.current.csv``
and ``ir/VSS.current.csv`` of ``build/h4/signoff-ir``, against the
technology LEF's average limits:

.. list-table::
   :header-rows: 1

   * - Layer
     - Largest current
     - Limit
     - Where
   * - met4, 1.74 um
     - 3.37 mA
     - 11.8 mA (6.8 mA/um)
     - the west ring of ``u_block_buffer_1/u_ram_even`` (the SRAM's own
       ``vssd1`` pin)
   * - via4, one cut
     - 2.01 mA
     - 2.49 mA
     - ``VSS`` strap onto the west ring of ``u_block_buffer_2/u_ram_even``
   * - met5, 1.6 um
     - 2.10 mA
     - 16.3 mA (10.17 mA/um)
     - the same strap, west of that ring

Each crossing of a met5 strap with an SRAM ring has a single via4 cut (the
overlap is 1.74 by 1.6 um). The largest via currents are on the west rings
of the western SRAMs, nearest the feed, and reach 81% of the limit with the
3 mW allowance (1.99 mA on ``VDD``, at ``u_block_buffer_0/u_ram_even``).

Routing cost
------------

The straps' cost was counted on the track grid of run ``base``, taking a
track as lost where a minimum-width wire on it would come within minimum
spacing of a strap. The met5 straps (1.6 um at 13.6 um between the two
nets, tracks at 3.4 um) take 323 of the 648 met5 tracks in the core (50%).
The met4 straps (1.6 um at 13.57 um, tracks at 0.92 um) take 713 of 3,827
met4 tracks (19%). Running the met5 straps out to the die edges uses only
the 10 um pin margins on the west and east, where the routed database of run
``base`` has no met5 or via4 signal shape, so it costs no track in the core.

Not checked
-----------

- The ``ir`` check refuses a database without routing (``extraction found
  no routed net``, on run ``base``'s ``4_cts.odb``), so the changed grid was
  judged on variant ``h4ext`` instead: the routed database of run ``base``
  with its grid rebuilt. That database was not routed again, so its
  routing, DRC and LVS were not checked. The final layout run builds the
  grid of ``57e9de2`` from the floorplan.
- On the floorplan database the ``grid`` check finds 197 pins of each rail
  cut off, with and without the change. The one inspected
  (``u_block_buffer_3/u_ram_even/u_macro_152``, a ``conb_1``) sits at its
  floorplan position at the foot of an SRAM, where the rails are cut. On
  ``4_cts.odb`` and on the routed database the check passes.
- ``PDN-0110`` (no via between met4 and met5) appears 38 times on ``VDD`` at
  y = 1,561.88 to 1,562.08 um, x = 172 to 1,583 um, where the core's met4
  straps start just above the two SRAMs of ``u_block_buffer_1`` and overlap
  a met5 strap by only 0.2 um, with and without the change.
- The drop is static at ``tt_025C_1v80``, and the SRAM power rests on their
  typical Liberty view and the 3 mW allowance, so it is an estimate.
