Pinite-TEQ interface
====================

This page lists every port and register of ``pinite_teq`` and states what
happens when requests meet on one address or resource. Numbers and formats are
defined in ``doc/specification.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 75 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``laneN_clk``
     - in
     - 1
     -
     - lane N recovered clock, 24 MHz +/- 200 ppm
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - lane N reset, active low
   * - ``laneN_valid``
     - in
     - 1
     - ``laneN_clk``
     - a word is present
   * - ``laneN_data``
     - in
     - 20
     - ``laneN_clk``
     - sample, I in ``[19:10]`` and Q in ``[9:0]``
   * - ``laneN_marker``
     - in
     - 1
     - ``laneN_clk``
     - the word is symbol 0 of a block
   * - ``llr_valid``
     - out
     - 1
     - ``clk_core``
     - an LLR word is present
   * - ``llr_first``
     - out
     - 1
     - ``clk_core``
     - the word is symbol 0 of a pass
   * - ``llr_block``
     - out
     - 1
     - ``clk_core``
     - block slot of the pass
   * - ``llr_pass``
     - out
     - 2
     - ``clk_core``
     - pass of the block, 0 for the first
   * - ``llr_last_pass``
     - out
     - 1
     - ``clk_core``
     - the pass is the block's last
   * - ``llr_data``
     - out
     - 32
     - ``clk_core``
     - four LLR bytes
   * - ``apr_valid``
     - in
     - 1
     - ``clk_core``
     - an a priori word is present
   * - ``apr_first``
     - in
     - 1
     - ``clk_core``
     - the word is symbol 0 of the block's a priori stream
   * - ``apr_block``
     - in
     - 1
     - ``clk_core``
     - block slot, sampled with ``apr_first``
   * - ``apr_data``
     - in
     - 32
     - ``clk_core``
     - four a priori LLR bytes
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 50 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test (shift and capture)
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - 1 while shifting
   * - ``scan_in``
     - in
     - 16
     - ``clk_core``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk_core``
     - scan chain outputs

Register handshake
------------------

You start an access by setting ``reg_write``, ``reg_addr`` and ``reg_wdata``
and raising ``reg_req``. Hold them until ``reg_ack`` rises, then lower
``reg_req``. ``reg_ack`` falls after ``reg_req`` has fallen, and a new request
can then start. ``reg_rdata`` is valid while ``reg_ack`` is high, is zero
after a write, and returns to zero when ``reg_ack`` falls. The core performs
each access once, in one core cycle.

The request and the acknowledge each cross in a two-flop synchronizer.
``reg_ack`` falls only after the core has dropped its own acknowledge, and a
new request starts only while the synchronized core acknowledge is low. In
normal operation this holds whenever ``reg_ack`` is low, so it matters only
after a register reset alone, when the core can still be acknowledging the
access that the reset cut. A request raised then waits until that
acknowledge has dropped.

While ``core_rst_n`` is low no request is acknowledged. An access is under
way from the rise of ``reg_req`` until the second ``reg_clk`` edge after it
falls. An access that is under way when the core reset asserts is performed
after it, again if the core performed it before the reset. This holds even
when ``reg_req`` falls during the reset, and a ``reg_ack`` that was already
high stays high until the core has performed the access again. A core reset
later in the handshake lets ``reg_ack`` fall without repeating the access.
While ``reg_rst_n`` is low, ``reg_ack`` is low and requests are ignored.

Registers
---------

Addresses are register numbers. Unmapped addresses, and ``INIT_TAP_k`` for
``k`` of ``TAPS`` or more (0x0A to 0x0F at ``TAPS`` = 2), read as zero and
ignore writes. Bits outside the fields read as zero. Configuration is copied
into a block slot on the edge that decides the block's first pass, 34 cycles
before it starts, so a write that the core stores on that edge or later
affects only the next block. The branch mask is the exception, because a
block takes it on the edge that opens the block (see the block assembler in
``doc/specification.rst``), and a write stored on that edge or later reaches
only the next block.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x50544551
     - block identifier
   * - 0x01
     - ``PARAMS``
     - RO
     - TAPS, 4
     - ``[3:0]`` TAPS, ``[7:4]`` branches
   * - 0x02
     - ``MODE``
     - RW
     - 0x6
     - ``[0]`` modulation (0 QPSK, 1 16-QAM), ``[3:1]`` iterations; a write
       below 2 stores 2 and a write above 3 stores 3
   * - 0x03
     - ``BRANCH_ENABLE``
     - RW
     - 0xFF
     - ``[3:0]`` requested mask, ``[7:4]`` applied mask (read only)
   * - 0x04
     - ``NOISE_SCALE``
     - RW
     - 128
     - ``[7:0]`` noise scale ``NS``
   * - 0x05
     - ``VAR_LIMIT``
     - RW
     - 255
     - ``[7:0]`` largest variance of a symbol used by the estimator
   * - 0x06
     - ``FIT_FLOOR``
     - RW
     - 0x00100001
     - ``[15:0]`` ``FLOOR_ENERGY``, ``[31:16]`` ``FLOOR_TAP``
   * - 0x08 + k
     - ``INIT_TAP_k``
     - RW
     - k = 0: 0x00001000, else 0
     - ``[15:0]`` I and ``[31:16]`` Q of initial tap k, for k below TAPS
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - ``[3:0]`` branch has a previous marker, ``[5:4]`` slot holds a block,
       ``[6]`` a block is ready, ``[7]`` a deskew window is open (from the
       opening marker to symbol 32 of the first branch)
   * - 0x20
     - ``BLOCKS_DONE``
     - RW
     - 0
     - blocks released, 32 bits
   * - 0x21
     - ``PASSES_DONE``
     - RW
     - 0
     - passes run, 32 bits
   * - 0x22
     - ``DESKEW_ERRORS``
     - RW
     - 0
     - 16 bits
   * - 0x23
     - ``FRAMING_ERRORS``
     - RW
     - 0
     - markers with a spacing other than 256, and second markers on a branch
       of the open block, up to four a cycle, 16 bits
   * - 0x24
     - ``RING_OVERFLOWS``
     - RW
     - 0
     - ready blocks dropped, writes that reach the start of the oldest held
       block, and blocks that become ready after a write reached their start,
       16 bits
   * - 0x25
     - ``APR_ERRORS``
     - RW
     - 0
     - a priori words dropped, 16 bits
   * - 0x26
     - ``FALLBACK_PASSES``
     - RW
     - 0
     - passes run after a 263-cycle wait, 16 bits
   * - 0x27
     - ``WAIT_CYCLES``
     - RW
     - 0
     - cycles in which a pass could start and none was chosen, also with
       both slots free, 32 bits
   * - 0x28
     - ``BLOCK_PERIOD``
     - RO
     - 0
     - cycles between the last two first-pass starts, 0 until the second
       first pass after the core reset, at most 65,535 (saturating), 16 bits
   * - 0x29
     - ``RING_MIN_SPARE``
     - RW
     - 1024
     - smallest spare distance in symbols, 11 bits
   * - 0x30 + N
     - ``LANE_N``
     - RW
     - 0
     - ``[7:0]`` elastic-buffer overflows (saturating), ``[11:8]`` high-water
       fill

A write to a counter (0x20 to 0x27, 0x29, 0x30 to 0x33) clears it, to 1024 for
``RING_MIN_SPARE``, whatever the data. A read returns the value before any
change in the cycle of the access. An event in the cycle of a clearing write
is lost. The counters from ``BLOCKS_DONE`` to ``WAIT_CYCLES`` wrap, and the
overflow count of ``LANE_N`` stays at 255. Both fields of ``LANE_N`` are cleared by the core reset and by
a write, and a lane reset leaves them as they are.
