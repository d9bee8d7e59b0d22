RTL match of run r1 by stage
============================

The rtl check failed on the final database of run ``r1`` (1,559 of 8,229
registers' next states differ, 4 SRAM inputs differ, 63 RTL and 23 netlist
registers without a partner), while equiv proved the same database equal to
the synthesized netlist. To find the stage that brought the mismatch, the
check was run alone on the databases that run ``r1`` saved after each stage,
each linked as ``6_final.odb`` of a variant of its own::

    signoff run signoff/pinite_teq.toml --only rtl -D variant=probe_STAGE --out build/signoff-probe-STAGE -j 1

The databases after the clock tree carry trunk nets named like their driving
buffers, so their nets were first given the suffix ``_net``, as
``runs/r1/rename_clock_nets.tcl`` did for the final database.

.. list-table::
   :header-rows: 1

   * - Database of run r1
     - Registers proved
     - Macros
     - Random runs
     - Verdict of the check
   * - ``1_synth.odb`` (synthesized)
     - 6,775 of 8,301
     - 588 of 588
     - 0 differences
     - pass (fails only on its pending row)
   * - ``3_place.odb`` (placed, scan stitched)
     - 6,773 of 8,301
     - 588 of 588
     - 0 differences
     - pass
   * - ``4_1_cts_tree.odb`` (tree built and balanced, before repair)
     - 6,773 of 8,301
     - 588 of 588
     - 0 differences
     - pass
   * - ``4_cts.odb`` (after the tree's timing repair)
     - 1,559 of 8,229 differ
     - 4 of 588 differ
     - not run
     - fail
   * - ``5_1_grt.odb`` (global route)
     - 1,559 of 8,229 differ
     - 4 of 588 differ
     - not run
     - fail

The mismatch comes with the timing repair after the tree. That repair
(``repair_timing`` through the flow's helper) resized 127 cells, inserted 15
buffers and 79 hold buffers, removed 2 buffers, swapped pins on 11 cells and
cloned 1 gate. A comparison of the two databases finds every flip-flop in
both, with one flip-flop resized (``sdfrbp_1`` to ``sdfrbp_2``), so no
register was lost. Equiv still proves the repaired netlist equal to the
synthesized one, so the repaired logic is correct and the check loses its
register partners on one of the structural moves.

From commit ``78a2f1a`` on, the flow's timing repair only sizes and buffers
(``SKIP_PIN_SWAP``, ``SKIP_GATE_CLONING`` and ``SKIP_BUFFER_REMOVAL`` in
``flow/config.mk``, and the same flags in the ECO's setup repair). Which of
the three moves breaks the match was not isolated.

The clock-tree database of run ``r2`` (``4_cts.odb``, built at ``78a2f1a``
with the tree's repair sizing and buffering only, 14 buffers inserted and 89
cells resized) passes the check the same way (``build/signoff-probe-r2cts``,
913 s): 7 of 8 items, with 1,528 of 25,504 compare points resting on the
random runs and 0 differences in them, the one failure being the pending
row that no longer covers a miss.
