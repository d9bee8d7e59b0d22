Floorplan check on bad inputs
=============================

``scripts/check_floorplan.py`` was run three times on the floorplan of the run
``base`` at commit ``af8b51c`` (``TAPS`` = 3) to see it fail.

With the expected utilization changed on the command line, it failed on both
utilization items and exited with 1::

    openroad -exit -no_init -python scripts/check_floorplan.py \
      build/flow/results/sky130hd/pinite_teq/base/2_floorplan.odb utilization=50

    check_floorplan: FAIL utilization at the floorplan: 45.95% of 3860.8 x 2415.4 um (1533722 um2 cells, 2751559 um2 macros), expected 50.0% within 0.5
    check_floorplan: FAIL utilization setting: PINITE_UTILIZATION = 46
    check_floorplan: 87 passed, 2 failed

A copy of the database was then damaged in ``build/flow/check-bad`` (with
``1_synth.odb`` copied beside it): the soft-symbol macro was moved onto row 0
and the ``vccd1`` pin of the channel-state macro was disconnected, by these
odb calls in ``openroad -python``::

    soft = block.findInst("u_soft_memory/u_macro")
    soft.setPlacementStatus("PLACED")
    soft.setLocation(903440 + 100000, 2006160)
    soft.setPlacementStatus("FIRM")
    block.findInst("u_channel_state/u_macro").findITerm("vccd1").disconnect()
    odb.write_db(db, "build/flow/check-bad/3_place.odb")

The check failed on the overlap, the position, the missing keep-out and the
open supply pin, and exited with 1::

    check_floorplan: FAIL macros overlap nothing: u_block_buffer_0/u_ram_odd/u_macro and u_soft_memory/u_macro
    check_floorplan: FAIL u_soft_memory/u_macro in the north-east, clear of the edges: clearance 3.5 um
    check_floorplan: FAIL keep-out around u_soft_memory/u_macro: none
    check_floorplan: FAIL every supply pin on a net: u_channel_state/u_macro/vccd1
    check_floorplan: 85 passed, 4 failed

Given a database that does not exist, it printed
``check_floorplan: FAIL no database at ...`` and exited with 1.

The unmodified floorplan passed all 89 items.

Spare cells removed
-------------------

The spare cell items were shown to fail on the global placement with scan
chains of the clean rebuild of run r2. ``flow/scripts/spare_cells.tcl`` was
run on ``3_3_place_gp.odb`` and the result passed all 97 items. A copy (with
``1_synth.odb`` beside it) then lost the four clusters within 250 um of
(2000, 1100) um and the ``xor2`` of cluster 3, by these odb calls in
``openroad -python``. The flag is cleared first, because odb refuses to
destroy a dont_touch instance (ODB-0362)::

    for inst in list(block.getInsts()):
        match = re.match(r"spare_(\d+)_", inst.getName())
        if (match and match.group(1) in doomed) or inst.getName() == "spare_3_xor2_0":
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)

    removed 49 spare cells, clusters ['33', '39', '40', '45'] and spare_3_xor2_0

The check failed on the mix and on the reach, and exited with 1::

    check_floorplan: FAIL spare mix in every cluster: cluster 3 with 0 xor2
    check_floorplan: FAIL farthest logic cell from a spare cluster: 486 um at (1943, 1114) um, at most 250
    check_floorplan: 95 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - Database
     - Spare cells
     - Clusters
     - Farthest logic cell
     - Result
   * - with the spare cells
     - 1,380
     - 115
     - 204 um
     - 97 passed
   * - four clusters and one ``xor2`` removed
     - 1,331
     - 111
     - 486 um
     - 2 failed

The count item still passed at 0.95% of the logic, since four clusters are
within its 0.2% tolerance.
