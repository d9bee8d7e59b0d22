RTL resets and clock crossings
==============================

Four faults at resets and clock crossings were found in the RTL of
``5a15b85``: ``llr_data`` kept the last LLR word for one edge after a core
reset cut a pass, a block that opened while a lane of its mask was in reset
was dropped without a count, ``reg_ack`` could rise during a core reset, and
the held access and the read data could change while the other domain
sampled them. The repair of ``f7de136`` resets ``llr_data`` with the core
reset, applies the lane-reset discard once in the first core cycle of the
synchronized lane reset, clears the register side's acknowledge synchronizer
on either reset, and takes the reset off ``hold_*`` and ``read_data``.
``9f7875b`` then keeps the register port's request high after a core reset
until the core acknowledges the repeated access, which removes the
counterexample that the register crossing check still found on
``f7de136``.

Testbench
---------

Two checks apply to every run: every ``llr_*`` output is 0 at each
``clk_core`` edge at which ``llr_valid`` is low, and ``reg_ack`` never rises
while ``core_rst_n`` is low. The ``bench`` check of ``signoff`` takes at most
twelve runs (a list of 13 fails with ``bench/runs: 13 runs (at most 12)``),
so the new cases were added to two sign-off runs. ``resets`` starts with a
lone block whose first pass a core reset cuts 140 cycles after
``llr_first``, and ends with two lane 2 resets, one through the window of a
block and one released 8 lane periods after lane 0's marker, before lane 2's
own. ``registers`` ends with the register accesses cut by a core reset, now
at 120 offsets from 20.5 to 139.5 ns, so that the reset also falls after
``reg_ack`` has risen. The four runs ``llr_reset``, ``lane_reset_join``,
``lane_reset_window`` and ``ack_reset`` still select each case alone.

The first sweep expected a write acknowledged before the reset to be lost,
but no offset up to 83.5 ns reached that side. In the wider sweep the host
still holds ``reg_req`` when the reset falls and drops it during the reset,
and ``9f7875b`` performs the write again after the reset with ``reg_ack``
high throughout. The bench now expects the write in effect after the reset.
This reads the interface rule (a cut request is performed after the reset,
again if the core performed it before, and a ``reg_ack`` already high stays
high) as covering a ``reg_req`` that falls during the reset, which the rule
does not state in so many words. It is also the outcome that keeps an
acknowledged write in effect.

The vectors were regenerated with ``python3 model/generate_vectors.py``. Only
the ``resets`` and ``registers`` files of the sign-off runs changed. The
testbench was built with Verilator 5.046 from the sources (``--binary
--timing``, timescale 1ns/1ps) on the ``rtl`` folder of ``9f7875b`` and on
copies of the ``rtl`` folders of ``5a15b85`` and ``f7de136``, and each run
was started from the project root with ``bench +test=NAME``.

Bench results
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of ``5a15b85``
     - RTL of ``f7de136``
     - RTL of ``9f7875b``
   * - ``resets``
     - fails: ``llr_valid low in the core reset with ... llr_data
       003100eb`` at the first cut and at the second core reset,
       ``DESKEW_ERRORS reads 00000000, expected 00000001`` after the window
       block, ``DESKEW_ERRORS reads 00000001, expected 00000000`` after the
       joined block, the next passes out of order, ``BLOCKS_DONE reads
       0000000b, expected 0000000c``, then the watchdog with 38 of 41 passes
     - passes
     - passes
   * - ``registers``
     - fails with 180 errors: ``reg_ack rises while core_rst_n is low`` at
       the 40 offsets from 80.5 to 119.5 ns for the write and for the read,
       ``NOISE_SCALE reads 00000080`` after 60 writes, and ``read of
       NOISE_SCALE ... returns 00000000, expected 00000080`` 40 times
     - fails with 20 errors: at offsets 120.5 to 139.5 ns ``reg_ack`` is
       already high, the write is not repeated and ``NOISE_SCALE reads
       00000080``
     - passes
   * - ``reset_sweep``
     - fails on the ``llr_*`` check (7 errors)
     - passes
     - passes
   * - the other nine sign-off runs
     - pass
     - pass
     - pass
   * - ``llr_reset``, ``lane_reset_join``, ``lane_reset_window``
     - fail as in the first pass (``llr_data 000700f6``; ``DESKEW_ERRORS``
       1 and ``BLOCKS_DONE`` 0; ``DESKEW_ERRORS`` 0)
     - pass
     - pass
   * - ``ack_reset``
     - fails with 180 errors, as ``registers``
     - fails with 20 errors, as ``registers``
     - passes

Sign-off
--------

``signoff run signoff/pinite_teq.toml --only design,bench,coverage,mutants
-j 6`` on the working tree over ``9f7875b``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        20 of 20 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 25 s
   PASS  mutants      2 of 2 items passed, 201 s
   figures: bench_block_period=800 bench_ring_min_spare=302 bench_lane_high_water=1 bench_lane_overflows=0 bench_block_cycles=790
   SIGNOFF PARTIAL pinite_teq (not signed off): 4 passed; not run: lock, gatesim, ...

Coverage reaches 99.1% of the lines (1,118 of 1,128) and 97.4% of the
branches (455 of 467). The mutants are caught 28 of 30 over all modules,
with two more proved equivalent, and 19 of 20 in control logic. The three
survivors (22, the channel-state macro's ``clk0`` inverted, 23, the test
input of branch 2's clock gate stuck at 1, and 94, ``!reg_ack`` stuck at 1
in the register port's start condition) are the ones that the mutant table
of ``doc/verification.rst`` already answers, so no new survivor appeared.

Register crossing check
-----------------------

``formal/register_crossing.sby`` was run from ``formal/`` with ``sby -f
register_crossing.sby`` (``abc pdr``) on each RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - ``5a15b85``
     - FAIL in 4 s at step 26 on ``hold_address``: ``reg_rst_n`` falls with
       the core's request synchronizer at 1 (harness without the
       ``acknowledge_rst_n`` connection, which that port list lacks)
   * - ``f7de136``
     - FAIL in 14 s at step 82 on the ``read_data`` assertion
       (``register_crossing.sv:217``)
   * - ``9f7875b``
     - PASS in 8 s

The counterexample on ``f7de136`` is a core reset while ``reg_ack`` is high
and ``reg_req`` is still held to the end of the reset. The core performs the
access again, ``reg_ack`` falls as soon as the host drops ``reg_req``,
because the reset cleared the acknowledge synchronizer, and the next request
starts while the core still acknowledges the repeated access. ``9f7875b``
holds the request until that acknowledge arrives.

Not checked
-----------

No run holds ``reg_req`` to the end of a core reset after ``reg_ack`` has
risen, so the formal counterexample itself is not driven in simulation.
The formal harness keeps both clocks running, and with ``clk_core`` stopped a
register reset lets the register side start a new access while the core's
synchronized request is still high. ``TAPS`` = 4 was not simulated.

``make formal`` (both formal checks, added to CI) passes on ``9f7875b``.
Run in a clone checked out at ``f7de136`` with the new ``Makefile`` and
harness copied in, it stops with ``formal: FAIL: register_crossing``
(assertion at ``register_crossing.sv:217``, step 84).
