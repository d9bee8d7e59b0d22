Pinite-TEQ integration
======================

Pinite-TEQ is delivered as one hard block, ``pinite_teq``, placed between the
four lane receivers on its west side and the turbo decoder on its east side.
It runs on a 75 MHz core clock, takes four asynchronous lane clocks and an
asynchronous register clock, and contains ten SRAM macros. The behaviour at
the ports is defined in ``doc/specification.rst`` and ``doc/interface.rst``.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block with the ten macros
   * - LEF
     - the abstract, with pins, obstructions and the supply pins on met5
   * - Liberty
     - a timing model of the block for ``ss_100C_1v60``, ``tt_025C_1v80`` and
       ``ff_n40C_1v95``
   * - netlist
     - the final Verilog netlist after scan insertion
   * - SPEF
     - parasitics of the routed block at each corner
   * - SDC
     - ``pinite_teq_func.sdc`` for mode ``func`` and ``pinite_teq_shift.sdc``
       for mode ``shift``
   * - west pin order
     - ``pinite_teq_west_pins.csv``, one row for each lane pin with its lane
       and its position on the west edge in um

The views are built under ``build/`` from the checkout and the installed
tools. The Makefile builds the GDS (``make gds``), and its target for the
other hand-off views is planned. The routed database, GDS, SPEF and netlist
are build results and are not committed.

The supply nets are ``VDD`` and ``VSS``, with their pins on the block's met5
straps. The block routes signals on met1 to met5, so chip-level signals must
go around it.

Power feed
----------

The chip's grid feeds the block only at its west and east edges. Every met5
strap of ``VDD`` and ``VSS`` runs from x = 0 to x = 3,541.08 um, and you must
join each strap at both ends with a met5 strap of the chip's, 1.6 um wide and
on the same centre line. The block uses met5 for signals, so no chip strap may
cross it, and the north and south edges have no supply pins.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres
     - Straps
   * - ``VDD``
     - y = 38.08 + 27.2 k um, k = 0 to 80
     - 81
   * - ``VSS``
     - y = 24.48 + 27.2 k um, k = 0 to 80
     - 81

Sign-off computes the static IR drop with ideal supplies at exactly these 324
strap ends (x = 0.8 and 3,540.28 um), with each SRAM at 3 mW above its Liberty
power. On the routed database of run ``base``, with its grid rebuilt by the
``flow/scripts/pdn.tcl`` of ``57e9de2``, the drop was 7.04 mV (0.39%) on
``VDD`` and 7.00 mV (0.39%) on ``VSS``, against the specification's limit of
3% of 1.80 V for each rail (``runs/ir_base.rst``). It is largest in the
middle of the block, farthest from both edges, around x = 1,968 um and
y = 1,161 um. The chip's own drop up to the strap ends adds to the block's,
so size the chip's grid for the share of the supply tolerance that is left
above the block.

Clocks
------

All clocks are asynchronous to each other. You must provide the following.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Notes
   * - ``clk_core``
     - 75 MHz, 25 MHz in ``shift``
     - chip clock generator
     - the tree inside the block has 3.2 to 3.5 ns of insertion delay at the
       slow corner, with at most 0.6 ns of skew
   * - ``lane0_clk`` to ``lane3_clk``
     - 24 MHz +/- 200 ppm
     - lane receiver CDRs
     - each tree has at most 3.0 ns of insertion delay and 0.5 ns of skew
   * - ``reg_clk``
     - 50 MHz
     - host interface
     -

The port budgets count from the mean clock arrival at the block's port
registers. For them to hold at the decoder, the decoder's ``clk_core`` tree
must be balanced with the block's, with its registers in the same 3.2 to
3.5 ns window at the slow corner. The lane receivers' budget assumes the lane
trees above.

Resets
------

Every reset is active low, may be asserted at any time and is released inside
the block through a reset synchronizer. Hold each one low for at least its
minimum length.

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum length
     - Effect outside its own domain
   * - ``core_rst_n``
     - 125 ns
     - lane words, a priori words and register requests are not taken
   * - ``laneN_rst_n``
     - 125 ns
     - the block still filling on branch N is discarded, everything else goes
       on
   * - ``reg_rst_n``
     - 60 ns
     - the core finishes an access that it has begun

While lane N is held in reset for a long time, clear its branch in ``BRANCH_ENABLE`` so that
the other three branches keep producing blocks.

Test mode
---------

The block has two timed modes, ``func`` and ``shift``. For scan shift the
tester must do the following.

- Hold ``test_mode`` at 1 for the whole test, and set ``scan_en`` to 1 while
  shifting.
- Clock ``clk_core`` at 25 MHz. It then clocks every flop through the block's
  clock muxes, and the lane clocks and ``reg_clk`` are ignored.
- Hold every reset port high, because the reset synchronizers pass their
  ports straight through while ``test_mode`` is 1.
- Drive ``scan_in[15:0]`` and read ``scan_out[15:0]``, one port for each of
  the 16 chains, within the 10 ns budgets of the shift SDC.

Capture (``test_mode`` at 1, ``scan_en`` at 0) is not timed as a mode of its
own. Paths inside each domain are timed in ``func``, but paths that cross
between domains become synchronous under the test clock and are timed in
neither mode. Mask the flops that capture across a crossing (the first stages
of the synchronizers). The lane domains are timed at 41.658 ns, so apply
capture pulses at 24 MHz or slower.

Keep ``test_mode`` at 0 in functional operation. It is static and is not
timed as a signal.

Decoder links
-------------

Both decoder links are valid-only streams on ``clk_core`` with no
backpressure. The decoder must take every word that it is sent.

The block sends one pass of 256 LLR words at a time, with ``llr_valid`` high
for 256 consecutive cycles. ``llr_first`` marks symbol 0 of every pass, and
``llr_block``, ``llr_pass`` and ``llr_last_pass`` are valid with every word.
Your decoder must use ``llr_pass`` and ``llr_last_pass``, because a fallback
pass can change the order in which the two block slots appear. Two blocks
alternate between the demodulator and the decoder, one in each slot.

After every pass that is not the block's last, the decoder returns 256 a
priori words in symbol order, the first with ``apr_first`` high and
``apr_block`` naming the slot. The rules are:

- Start the stream after the last LLR word of the pass, and finish it before
  the next pass of that slot starts, which is at least 263 cycles after the
  last LLR word.
- Send no word beyond symbol 255 and no stream for a block's last pass.

Words that arrive while their slot is running a pass after its first, words
beyond symbol 255 and words before the first ``apr_first`` after a core reset
are dropped and counted in ``APR_ERRORS``.

The pass latency is fixed at 8 core cycles from the read address of a symbol
to its LLR in the ``llr_data`` register, so LLRs leave in a regular pattern of
263, 263 and 264 cycles between pass starts while blocks are waiting.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``, described under Register handshake in ``doc/interface.rst``. The
host sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req``,
waits for ``reg_ack``, reads ``reg_rdata`` while ``reg_ack`` is high, lowers
``reg_req`` and waits for ``reg_ack`` to fall. Each access crosses into the
core and back, so it takes several cycles of both clocks. No request is
acknowledged while ``core_rst_n`` is low.

Port timing
-----------

The block's SDC applies these budgets, counted from the mean clock arrival at
its port registers. The outside budget is what your logic may use between its
own register and the pin, setup and hold included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside budget
   * - ``laneN_valid``, ``laneN_data``, ``laneN_marker``
     - rising ``laneN_clk``
     - the data changes no earlier than 2.0 ns and is stable by 18.0 ns after
       the edge
   * - ``llr_*``
     - ``clk_core``
     - at most 6.0 ns from the pin to the decoder's register
   * - ``apr_*``
     - ``clk_core``
     - at most 6.7 ns and at least 0.0 ns from the decoder's register to the
       pin
   * - ``reg_*``
     - ``reg_clk``
     - at most 8.0 ns and at least 0.0 ns each way
   * - ``scan_in``, ``scan_out``
     - ``clk_core`` in ``shift``
     - at most 10.0 ns and at least 0.0 ns each way

Every input is timed with a ``sky130_fd_sc_hd__buf_2`` driver and every
output with a 20 fF load. A stronger driver or a larger load at the chip
level must be timed again with the block's Liberty.

Estimates
---------

The kit has only a typical Liberty view of the two SRAM macros. Every timing
figure that passes through a macro is therefore timed with that view and a
10% derate at the slow and fast corners, and is an estimate. This includes
the arcs through the macros in the block's own Liberty. The static IR drop
counts each SRAM at 3 mW above its Liberty power.
