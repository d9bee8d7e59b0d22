Continuous integration time
===========================

``make ci`` runs the sign-off subset (lock, design, bench, coverage and
mutants, 7 jobs) beside the flow through global placement with the scan
chains stitched (8 threads), then the early sign-off check and the floorplan
check on ``3_3_place_gp.odb``. The two first parts ran one after the other
before, and the flow went on through detailed placement, which the repair
margins of ``06b1736`` made about nine minutes longer.

``.ci/run`` was measured once on a fresh clone of commit ``9cd413c`` with an
empty ``HOME`` (``env -i``), at ``nice 10`` while detailed routing of run r1
used 8 more threads on the 15 cores::

    3_3_place_gp                     606           1578 fdd9924a43e1efbd1530
    PASS  mutants      2 of 2 items passed, 176 s
    PASS  placement    2 of 2 items passed, 140 s
    ci: done in 1071 s
    real	17m54.711s

.. list-table::
   :header-rows: 1

   * - Run
     - ``make ci``
     - Whole ``.ci/run``
   * - last landing before the change (sequential, through detailed placement)
     - not recorded
     - 1,094 s
   * - commit ``9cd413c``, fresh clone, machine shared with a routing run
     - 1,071 s
     - 1,075 s (17 min 55 s)

Both are under the 20-minute aim. The figure of ``9cd413c`` was taken on a
loaded machine, so an idle machine should be faster. It was not measured
idle.
