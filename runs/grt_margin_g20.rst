Global routing at a slew margin of 20
=====================================

Variant ``g20`` takes the clock-tree database of the clean rebuild of
release 1.0 (``runs/rebuild_r2.rst``, ``4_cts.odb``) through the global-route
stage alone with ``SLEW_MARGIN=20`` on make's command line in place of the
committed 50, at 6 threads, beside the rebuild's own global routing of the
same database at 8 threads:

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
      FLOW_VARIANT=g20 NUM_CORES=6 SLEW_MARGIN=20 do-5_1_grt

The margin of 50 was set for antenna diode pins that the detailed router
adds after the last repair. The post-route ECO now repairs those on
extracted parasitics (``runs/eco_r2.rst``), so the question is what the
larger margin buys at global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slew margin 50 (rebuild)
     - Slew margin 20 (``g20``)
   * - ``repair_design`` misses, time
     - 4,979 slew, 9 capacitance; 14 min; 4,729 cells resized, 299 buffers
     - 28 slew, 9 capacitance; 51 s; 26 resized, 32 buffers
   * - setup after the timing repair
     - -0.293 ns, TNS -21.7 ns, 237 endpoints (14 min)
     - -0.278 ns, TNS -16.8 ns, 168 endpoints (14 min)
   * - hold after repair
     - +0.052 ns
     - +0.052 ns
   * - stage time
     - 39 min at 8 threads
     - 28 min at 6 threads

At global routing the smaller margin loses nothing in setup and saves about
13 minutes. Its detailed routing was started at 6 threads beside the
rebuild's and stopped after 47 minutes, unfinished, to give the rebuild the
cores, so what it leaves to the
ECO after routing (diode pins over the slew limit) was not measured, and the
committed margin stays at 50 until a routed run shows that the ECO clears
the rest.
