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
