Ilchester-EFOV interface
========================

This document gives what is seen at the ports and registers of ``efov``,
fully enough to verify the block from outside. The function behind it is in
:doc:`specification`.

The function is release 2.1's, which release 3.0 keeps, with release
4.0's memory self-test added. The ports are those of release 1.2. The
registers are release 1.2's with these additions. Release 1.3 added the
enable register ``IRQ_ENABLE`` and bit 2 of ``IRQ_STATUS``, release 2.1
added bit 3 of both, and release 4.0 added bit 4 of both and the
self-test registers ``MBIST_CTRL``, ``MBIST_STATUS`` and ``MBIST_FAIL``.
The tables below name the release that added each of these
(:doc:`releases`).

Software that never writes 0x50 sees release 3.0's block, except that
``IRQ_ENABLE`` bit 4 reads back as written, where release 3.0 returns 0. Without a test, ``IRQ_STATUS`` bit 4 is never set and 0x50 to
0x58 read 0, as they did when they named no register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also holds every clock gate open
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - bypasses the reset synchronizers and holds every macro's ``A_BIST_EN`` at 0
   * - ``scan_in[7:0]``
     - in
     - 8
     -
     - south
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - south
     - scan chain outputs, 0 in ``func``
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - frame beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - west
     - frame beat accepted when both are 1
   * - ``in_data[31:0]``
     - in
     - 32
     - ``clk``
     - west
     - four pixels, the leftmost in bits 7:0
   * - ``in_sof``
     - in
     - 1
     - ``clk``
     - west
     - first beat of a frame
   * - ``in_eol``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a line
   * - ``tile_valid``
     - out
     - 1
     - ``clk``
     - east
     - tile beat valid
   * - ``tile_ready``
     - in
     - 1
     - ``clk``
     - east
     - tile beat accepted when both are 1
   * - ``tile_data[63:0]``
     - out
     - 64
     - ``clk``
     - east
     - eight pixels, the leftmost in bits 7:0
   * - ``tile_addr[15:0]``
     - out
     - 16
     - ``clk``
     - east
     - global tile column in bits 15:2, tile row in bits 1:0
   * - ``tile_last``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a tile
   * - ``irq``
     - out
     - 1
     - ``clk``
     - east
     - interrupt, a level (see Interrupt)
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - register request, four-phase
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write
   * - ``reg_addr[7:0]``
     - in
     - 8
     - ``reg_clk``
     - south
     - byte address
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - register acknowledge, four-phase
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid while ``reg_ack`` is 1

Every input is sampled on the rising edge of its clock, and every output
comes from a flop of its clock.

Frame input
-----------

A beat is accepted in a cycle in which ``in_valid`` and ``in_ready`` are
both 1. ``in_ready`` is 0 while the block waits for a frame. The source must
raise ``in_valid`` with the first beat of a frame without waiting for
``in_ready``. Two cycles after the sequencer sees ``in_valid`` while waiting,
``in_ready`` rises, and it stays 1 until the beat that completes the frame
has been accepted. It is 0 from the next cycle until the frame has been
processed and the sequencer waits again. A source that holds ``in_valid``
at 1 with the next frame's first beat therefore gets ``in_ready`` again two
cycles after the frame is done, and the beat waits at the port until then.

Line and frame errors are handled as :doc:`specification` states under
Input and kernel capture. Every accepted beat is either stored or dropped.

``in_ready`` is 0 while ``rst_n`` is asserted, while the mosaic store is
cleared after a core reset or a self-test, while a flush runs and while a
self-test runs.

Tile output
-----------

A beat is accepted in a cycle in which ``tile_valid`` and ``tile_ready`` are
both 1. While ``tile_valid`` is 1 and the beat has not been accepted,
``tile_data``, ``tile_addr`` and ``tile_last`` hold. Tiles stream as the
specification states under Stream-out: 128 beats a tile, four tiles a
column, tile rows 0 to 3. The receiver may hold ``tile_ready`` low for any
time. A pending column streams from the end of the frame that left it, on
through the wait and the next frame's input and search. Other columns stream
during a window move before a warp and during a flush. No tile streams
during a self-test, which starts only when no column is pending. A zero byte means no pixel:
a receiver that already holds a tile of the same address keeps its stored
byte where the new tile has 0.

``tile_valid`` is 0 while ``rst_n`` is asserted.

Interrupt
---------

``IRQ_STATUS`` holds one bit for each interrupt cause. A bit is set by its
event and cleared by writing 1 to it. The outcome of a set and a clear in
the same cycle is given under Requests that meet. A bit that is left set
stays set across later frames, and frames go on.

.. list-table::
   :header-rows: 1

   * - bit
     - cause
     - set in the cycle in which
     - added in release
   * - 0
     - ``frame_done``
     - a frame is done
     - 1.2
   * - 1
     - ``flush_done``
     - a flush ends
     - 1.2
   * - 2
     - ``fit_failed``
     - the fit writes ``FIT_STATUS`` with ``failed`` at 1, if ``IRQ_ENABLE`` bit 2 is 1 in that cycle
     - 1.3
   * - 3
     - ``input_error``
     - the input unit reports an input error, which also sets ``STATUS.input_error``, if ``IRQ_ENABLE`` bit 3 is 1 in that cycle
     - 2.1
   * - 4
     - ``self_test_done``
     - a memory self-test ends
     - 4.0

``irq`` is 1 while any of bits 4:0 of ``IRQ_STATUS`` is 1 together with
the same bit of ``IRQ_ENABLE``. It is loaded on the same ``clk`` edge as
both registers and from their new values, so a status change and an
``IRQ_ENABLE`` write in one cycle both show at ``irq`` in the next
cycle. Bits 0, 1 and 4 are set whatever their enables, so a bit that was
set while its enable was 0 raises ``irq`` once the enable is written to 1.
Bits 2 and 3 are never set while their enables are 0. A failed fit is then
seen only in ``FIT_STATUS`` and an input error only in ``STATUS``. A first
frame (``FIT_STATUS.skipped``) never sets bit 2. Every input error sets
``STATUS.input_error``, whatever ``IRQ_ENABLE`` holds.

The input unit reports an input error in the cycle after the ``clk`` edge
that accepts the beat in error, and ``STATUS.input_error``, bit 3 and
``irq`` change on the next edge. The beat in error is the ``in_eol`` beat
of a short line, the 32nd beat of a long line, each beat dropped for a
missing start, and the ``in_sof`` beat of a repeated start.

``IRQ_ENABLE`` resets to 0x3, which leaves bits 2 to 4 at 0. Bits 2 and 3
of ``IRQ_STATUS`` are then never set, and bit 4 is set only by a
self-test and does not reach ``irq``. For software that never writes
``IRQ_ENABLE`` or 0x50, ``IRQ_STATUS`` and ``irq`` therefore behave as in
release 1.2, and for software that never writes 1 to ``IRQ_ENABLE`` bit 3
they behave as in releases 1.3 and 2.0.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``:

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They must hold until ``reg_ack`` is 1.
2. The block registers ``reg_we``, ``reg_addr`` and ``reg_wdata`` in the
   first ``reg_clk`` cycle in which it sees ``reg_req`` at 1 with no access
   in progress, performs the access in the core domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` holds the value from the cycle
   ``reg_ack`` rises, until ``reg_ack`` rises again.
3. The master lowers ``reg_req``. The block then lowers ``reg_ack``.
4. The master may raise ``reg_req`` again once ``reg_ack`` is 0.

With both domains out of reset, ``reg_ack`` rises within 10 ``reg_clk``
cycles of ``reg_req`` while the ``clk`` period is at most the ``reg_clk``
period, and falls within 10 ``reg_clk`` cycles of its fall. A slower
``clk`` lengthens the rise.
``reg_rdata`` is 0 after a write.

Addresses are bytes, and registers are 32 bits on addresses that are
multiples of 4. A read of an address that names no register returns 0, and
a write to it does nothing. A write to a read-only register does nothing.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - event
     - ``in_ready``, ``tile_valid``
     - ``reg_ack``
     - registers and frame
   * - ``rst_n`` asserted
     - 0 at once, asynchronously
     - falls within three ``reg_clk`` cycles and stays 0 until the reset is released in both domains
     - reset values; the frame or self-test in progress is abandoned
   * - ``reg_rst_n`` asserted
     - unaffected
     - 0 at once, asynchronously, until the reset is released in both domains
     - unaffected; an access that has reached the core completes there, and a self-test runs on
   * - both
     - as ``rst_n``
     - 0
     - reset values

Each reset must be held for at least 160 ns. After a reset ends, the block
serves a ``reg_req`` that is 1 as a new access if the master raised it
during the reset, or before it and got no ``reg_ack``, so an access may
start in the first ``reg_clk`` cycle after release and is served once both
domains are out of reset. A request that was acknowledged before the reset
is not served again, whatever the bus then carries. The master lowers
``reg_req`` first, and the block takes its next rise as a new access. A
flop that neither reset clears keeps this, so after power-up ``reg_req``
must be 0 on at least one rising ``reg_clk`` edge before the first request.
The access that was in progress when ``reg_rst_n`` asserted gets no
``reg_ack``. When ``rst_n`` asserts, an acknowledge that is already
crossing to ``reg_clk`` may still raise ``reg_ack`` in one of the first
three ``reg_clk`` cycles, and ``reg_ack`` is 0 again from the third
``reg_clk`` edge after the assertion. A write that had reached the core has
been performed, unless ``rst_n`` then returned the register to its reset
value.

``IRQ_ENABLE`` is a core register like the others. ``rst_n``
returns it to 0x3, and ``reg_rst_n`` alone leaves it as it was. The
self-test registers are core registers too. ``rst_n`` returns them to 0
and drops a held start, and ``reg_rst_n`` alone leaves them.

A ``reg_req`` that is raised while a reset is asserted and held over its
release gets ``reg_ack`` within the following window, counted in rising
``reg_clk`` edges after the release, with both clocks at their nominal
periods.

.. list-table::
   :header-rows: 1

   * - reset released
     - earliest edge
     - latest edge
   * - ``rst_n`` alone
     - 7
     - 11
   * - ``reg_rst_n`` alone, or both together
     - 9
     - 11

Before the request is taken, the release passes the reset synchronizer of
its own domain and the synchronizer into the other domain. The request and
its acknowledge then cross between the clocks once each. The edge within
the window depends on the phase of the two clocks and on how soon each
synchronizer resolves, which is why the latency is given as a window and
not as one edge.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x45464F56
     - block identifier
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``start``: the next frame starts a sweep; bit 1 ``flush``; a 1 holds the command, a 0 leaves a held command; reads give the held commands
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0x10
     - bit 0 ``busy``; bit 1 ``flushing``; bit 2 ``pending_column``, 1 while a dirty column that left the window, in the move step or by the advance after the warp, is streamed and cleared (a clean column does not set it); bit 3 ``input_error`` (write 1 to clear); bit 4 ``first_frame``
   * - 0x0C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``frame_done``; bit 1 ``flush_done``; bit 2 ``fit_failed`` (release 1.3); bit 3 ``input_error`` (release 2.1); bit 4 ``self_test_done`` (release 4.0)
   * - 0x10
     - ``SEARCH_RANGE``
     - RW
     - 0x48
     - bits 3:0 lateral range ``L`` (0 to 8); bits 7:4 axial range ``A`` (0 to 4)
   * - 0x14
     - ``SHARPNESS``
     - RW
     - 64
     - bits 15:0, least ``S2 - Sb`` of a weighted vector
   * - 0x18
     - ``OUTLIER``
     - RW
     - 8
     - bits 7:0, outlier threshold in quarter pixels
   * - 0x1C
     - ``FEATHER``
     - RW
     - 8
     - bits 6:0, feather slope (``alpha`` step a pixel, out of 64)
   * - 0x20
     - ``DET_FLOOR``
     - RW
     - 1
     - bits 31:0, least ``D / 2^16`` of a solve, unsigned
   * - 0x24
     - ``WINDOW_ORIGIN``
     - RW
     - 0
     - bits 13:0, window origin ``W`` (global tile column)
   * - 0x28
     - ``TRANSFORM_ANGLE``
     - RW
     - 0
     - bits 31:0, ``phi`` in 2^-16 rad, two's complement; a write is clamped to +/-16384
   * - 0x2C
     - ``TRANSFORM_X``
     - RW
     - 0x4000
     - bits 31:0, ``Tx`` in 1/256 pixel, two's complement
   * - 0x30
     - ``TRANSFORM_Y``
     - RW
     - 0x4000
     - bits 31:0, ``Ty`` in 1/256 pixel
   * - 0x34
     - ``MOTION_ANGLE``
     - RO
     - 0
     - last frame's ``theta_q``, sign-extended, or 0 after a failed fit
   * - 0x38
     - ``MOTION_X``
     - RO
     - 0
     - last frame's ``tx_q``, sign-extended, or 0 after a failed fit
   * - 0x3C
     - ``MOTION_Y``
     - RO
     - 0
     - last frame's ``ty_q``, sign-extended, or 0 after a failed fit
   * - 0x40
     - ``FIT_STATUS``
     - RO
     - 0
     - bits 5:0 weighted vectors; bits 13:8 vectors kept by the outlier pass; bit 16 ``failed``; bit 17 ``skipped`` (first frame)
   * - 0x44
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames done since the core reset, wrapping at 2^32
   * - 0x48
     - ``FRAME_CYCLES``
     - RO
     - 0
     - last frame's ``frame_cycles``: the rising ``clk`` edges after the one that accepts its last input beat, up to and including the one that sets ``IRQ_STATUS.frame_done``, saturating at 2^32 - 1
   * - 0x4C
     - ``IRQ_ENABLE``
     - RW
     - 0x3
     - added in release 1.3: bit 0 enables ``frame_done``; bit 1 ``flush_done``; bit 2 ``fit_failed``; bit 3 ``input_error`` (release 2.1); bit 4 ``self_test_done`` (release 4.0)
   * - 0x50
     - ``MBIST_CTRL``
     - RW
     - 0
     - added in release 4.0: bit 0 ``start``, reads 1 while a start is held; bit 1 ``inject``; bits 25:16 ``flip``, one bit a macro
   * - 0x54
     - ``MBIST_STATUS``
     - RO
     - 0
     - added in release 4.0: bit 0 ``running``; bit 1 ``done``; bit 2 ``failed``; bits 25:16 fail flag of each macro
   * - 0x58
     - ``MBIST_FAIL``
     - RO
     - 0
     - added in release 4.0: the first failing read of the last test

Every register is release 1.2's except where a release is named. Fields
that are not listed read 0, and addresses 0x5C to 0xFC name no register.
``CTRL`` reads give the commands that are held and not yet carried out.
``STATUS.busy`` is also 1 while a self-test runs. ``STATUS.first_frame``
is 1 from a core reset, a sweep start or the end of a self-test until the
next frame is done. ``SEARCH_RANGE`` reads back as written, also where a
field is above its range. With the reset transform, frame pixel
``(x, y)`` lands on mosaic pixel ``(x, y)``. ``MOTION_*`` and
``FIT_STATUS`` are written by the fit step of every frame (zero motion and
``skipped`` on a first frame).

``FRAME_CYCLES`` does not depend on the pace of the input beats or on how
long the block waited before a frame. The units that work on a frame after
its last beat are clocked only while the frame sequence uses them, so the
same frames, register writes and commands after a core reset give the same
``FRAME_CYCLES`` frame by frame. This holds while ``tile_ready`` lets each
pending column stream out before the next search ends.

Memory self-test
----------------

The self-test writes and reads every word of the ten macros and reports
the macros that failed and the first failing read. Its algorithm, macro
numbering and start rule are given in :doc:`specification` under Memory
self-test. It is release 4.0's.

.. list-table:: ``MBIST_CTRL``, 0x50, read and write
   :header-rows: 1

   * - bits
     - field
     - write
     - read
   * - 0
     - ``start``
     - 1 requests a test, 0 leaves a held start
     - 1 while a start is held and not yet taken
   * - 1
     - ``inject``
     - 1 makes the next test taken a checker test
     - as written
   * - 25:16
     - ``flip``
     - bit ``16 + m`` flips macro ``m`` in a checker test
     - as written

A start is held until the sequencer takes it, which happens in its wait
state once no ``CTRL`` command is held, the mosaic has been cleared and
the mosaic manager is idle with no column pending. The sequencer takes a
held ``CTRL`` command or self-test start in the first wait cycle in which
its conditions hold, which after the clear that follows a core reset or a
test is the first wait cycle. ``inject`` and ``flip`` are sampled when a
start is taken. ``MBIST_CTRL`` is not a frame setting, so a write is
performed while busy.

.. list-table:: ``MBIST_STATUS``, 0x54, read only
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``running``
     - 1 from the cycle after a start is taken until ``done`` is set
   * - 1
     - ``done``
     - the last test taken has finished
   * - 2
     - ``failed``
     - a read of the test failed; may rise while ``running`` is 1
   * - 25:16
     - fail flags
     - bit ``16 + m``: macro ``m`` had a failing read in the test; may rise while ``running`` is 1

.. list-table:: ``MBIST_FAIL``, 0x58, read only
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - address
   * - 15:10
     - lowest failing data bit
   * - 19:16
     - macro ``m``
   * - 22:20
     - March element, 1 to 5
   * - 23
     - background, 0 solid, 1 checkerboard

``MBIST_FAIL`` reads 0 until the first failing read of a test and then
keeps that read. When several macros fail in the same read cycle it holds
the lowest ``m``. Taking a start clears ``done``, ``failed``, the fail
flags and ``MBIST_FAIL`` in the cycle in which it is taken, so a result
never stands for a test that has not run. The flags and ``failed`` keep
their values from the end of a test until the next start is taken or a
core reset. The end of every test sets ``IRQ_STATUS.self_test_done``,
whatever its enable.

While the test runs, ``STATUS.busy`` is 1, ``in_ready`` is 0 and writes of
frame settings are ignored. With the checker test (``inject`` at 1) a
working block returns the values below. For a single flipped macro ``m``,
``MBIST_FAIL`` is ``0x100000 + (m << 16) + ((6m + 3) << 10) + 0x0F0 + m``.

.. list-table::
   :header-rows: 1

   * - test, ``MBIST_CTRL`` written
     - ``MBIST_STATUS`` at the end
     - ``MBIST_FAIL`` at the end
   * - plain test, 0x00000001
     - 0x00000002
     - 0
   * - checker test on macro 0, 0x00010003
     - 0x00010006
     - 0x00100CF0
   * - checker test on all ten macros, 0x03FF0003
     - 0x03FF0006
     - 0x00100CF0

A test takes 20,490 core cycles (204.9 us at 100 MHz) from the cycle in
which its start is taken to the setting of ``IRQ_STATUS.self_test_done``,
which ``MBIST_STATUS.done`` precedes by one cycle. The clear of the mosaic store, 1,024
cycles, follows before a frame is accepted.

The test leaves the frame, kernel and mosaic contents undefined, and the
mosaic store is cleared after it. Pixels of the window that have not
streamed out when the test starts are lost, and no tile is sent for them.
Software therefore flushes before a service check. The next frame is a
first frame (zero motion, no search), placed with the transform
registers, which keep their values, as does ``WINDOW_ORIGIN``.

Service check by software
~~~~~~~~~~~~~~~~~~~~~~~~~

1. At the end of the sweep, write 0x2 to ``CTRL`` (flush) and wait for
   ``IRQ_STATUS.flush_done``.
2. Write 0x10 to ``IRQ_STATUS`` to clear ``self_test_done``, and set
   ``IRQ_ENABLE`` bit 4 if the end is to raise ``irq``.
3. Write 0x1 to ``MBIST_CTRL``.
4. Wait for ``IRQ_STATUS.self_test_done``, by ``irq`` or by polling, and
   clear it.
5. Read ``MBIST_STATUS``. 0x2 is a pass. Otherwise the fail flags name the
   failing macros and ``MBIST_FAIL`` gives the first failing read.
6. To check the checker itself, repeat steps 2 to 5 with ``MBIST_CTRL``
   0x03FF0003 and compare with the table above.
7. Write ``WINDOW_ORIGIN`` and ``TRANSFORM_*`` for the next sweep, if
   needed, before its first frame.

At power-up the start can be written at once after the resets. It is held
through the clear after reset, and a second clear follows the test.

Production test over the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tester runs the self-test in ``func``, with ``scan_en`` and
``test_mode`` at 0, since ``A_BIST_EN`` is held at 0 while ``test_mode``
is 1. The test runs at the ``clk`` that the tester applies, and its
length in cycles does not depend on the period.

1. Assert ``rst_n`` and ``reg_rst_n`` for at least 160 ns and release
   them, with both clocks running.
2. Write 0x1 to ``MBIST_CTRL``. The start is held through the clear after
   reset and taken in the first wait cycle after it, so
   ``IRQ_STATUS.self_test_done`` is set on the 21,520th rising ``clk`` edge
   after ``rst_n`` is released, at any ``clk`` period, provided that the
   write reaches the core before the clear ends.
3. Poll ``IRQ_STATUS`` until bit 4 is 1, then write 0x10 to it.
4. Read ``MBIST_STATUS`` and ``MBIST_FAIL``. A pass is 0x2 and 0.
5. Write 0x03FF0003 to ``MBIST_CTRL``, poll and clear bit 4 as in step 3,
   and expect ``MBIST_STATUS`` 0x03FF0006 and ``MBIST_FAIL`` 0x00100CF0.

Polling ``MBIST_STATUS.done`` instead of ``IRQ_STATUS`` bit 4 is safe only
once ``MBIST_CTRL`` bit 0 has read 0, since ``done`` keeps the previous
test's value until the new start is taken.

Requests that meet
------------------

The sequencer is busy from the cycle after it leaves its wait state for a
frame (on ``in_valid``), a held command or a self-test until it returns
there. ``STATUS.busy`` shows it. The clear after a core reset or a
self-test does not count as busy, so the settings can be written while it
runs. The outcome where two requests meet on one
register or resource is fixed as follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a write of ``SEARCH_RANGE``, ``SHARPNESS``, ``OUTLIER``, ``FEATHER``, ``DET_FLOOR``, ``WINDOW_ORIGIN`` or ``TRANSFORM_*`` while busy
     - ignored; it is acknowledged as usual
   * - such a write and the fit's update of the transform
     - cannot meet, since the update happens only while busy; the update stands
   * - such a write in the cycle in which the sequencer leaves its wait state
     - performed; the frame uses the new value
   * - a write of ``IRQ_ENABLE`` while busy
     - performed, since it is not a frame setting
   * - a write of 1 to an ``IRQ_STATUS`` bit and its setting in the same cycle, any of bits 4:0
     - the bit stays 1
   * - a write of ``IRQ_ENABLE`` in the cycle in which an ``IRQ_STATUS`` bit is set
     - both are performed. Bit 2 or 3 is set only if its ``IRQ_ENABLE`` bit was 1 before the write. ``irq`` in the next cycle follows the new status and the new enable
   * - ``CTRL.flush`` or ``CTRL.start`` while busy
     - held, and carried out when the sequencer next waits
   * - a held flush, a held start and ``in_valid`` at once in the wait state
     - the start is applied, then the flush runs, then the frame is accepted
   * - a ``CTRL`` write in the cycle in which the sequencer takes the same command
     - the written command is held again and carried out next
   * - ``CTRL.start`` while not busy
     - the next frame is a first frame: no search and no fit, zero motion
   * - ``in_valid`` while a frame is processed or a flush runs
     - not accepted; the beat waits at the port
   * - a register access while ``rst_n`` is asserted
     - no ``reg_ack``; served after the reset, if ``reg_req`` is still 1 and the access had no ``reg_ack`` before it
   * - an access to 0x4C in the first ``reg_clk`` cycle after either reset ends
     - served once both domains are out of reset. A read returns 0x3 after ``rst_n`` and the value from before the reset after ``reg_rst_n`` alone, and a write is performed
   * - a read of ``MOTION_*``, ``TRANSFORM_*`` or ``FIT_STATUS`` while the fit step updates them
     - either the old or the new value of each register; all three of a group change in the same cycle
   * - a write of ``STATUS.input_error`` and an input error in the same cycle
     - the bit stays 1
   * - ``MBIST_CTRL.start`` while busy with a frame, a flush or a ``CTRL.start``
     - held, and bit 0 reads 1. ``MBIST_STATUS`` and ``MBIST_FAIL`` keep the last test's result until the start is taken in a later wait state
   * - a self-test start held across a frame whose warp advances the window
     - the frame completes as usual, the column that it leaves streams out with its pixels and is cleared, and the test starts after that. A ``tile_ready`` held low delays the test as long
   * - a self-test start while a column is pending
     - held until the column has streamed out and been cleared. A frame offered meanwhile is accepted, and the start stays held
   * - a self-test start and a held ``CTRL.start`` or ``CTRL.flush``
     - the commands are carried out first, the start before the flush, and the test runs after them. A flush therefore streams every dirty column before the test
   * - a held self-test start and ``in_valid`` at once in the wait state
     - the test runs first if the start can be taken. Otherwise the frame is accepted and the start stays held, so frames offered without a pause can hold the test off
   * - a self-test start during the clear after a core reset or a self-test
     - held, and taken in the first wait cycle after the clear if no ``CTRL`` command is held. Another clear follows the test
   * - ``in_valid`` while a self-test runs
     - not accepted. ``in_ready`` stays 0 through the test and the clear after it, and the frame is then accepted as a first frame
   * - ``rst_n`` asserted while a self-test runs
     - the test ends at once. ``MBIST_CTRL``, ``MBIST_STATUS`` and ``MBIST_FAIL`` read 0, no start is held, ``IRQ_STATUS`` bit 4 is not set, and the clear after reset runs
   * - ``reg_rst_n`` alone asserted while a self-test runs
     - the test runs to its end and sets ``MBIST_STATUS`` and ``IRQ_STATUS`` bit 4 as usual. The result is read once both domains are out of reset
   * - a write of ``IRQ_ENABLE`` in the cycle in which a self-test ends
     - both are performed. Bit 4 of ``IRQ_STATUS`` is set whatever the enable, and ``irq`` in the next cycle is 1 if the new ``IRQ_ENABLE`` bit 4 is 1
   * - ``MBIST_CTRL.start`` while a self-test runs
     - held, and bit 0 reads 1. A second test runs after the first one and the clear that follows it. Taking it clears the first test's result, so software reads that result before it writes the next start
   * - a write of ``MBIST_CTRL`` while a self-test runs
     - performed, and ``inject`` and ``flip`` read back as written. They apply from the next start taken, not to the running test. Bit 0 at 0 does not cancel a held start
   * - ``MBIST_CTRL.start`` in the cycle in which the sequencer takes a held start
     - the written start is held again, and a second test follows
