Release 4.1
===========

Release 4.1 mends two faults of release 4.0's function and is laid out
anew from release 4.0's flow: the register port served a request a
second time when the master still held an acknowledged ``reg_req`` over a
reset, and the motion vectors' quarter-pixel fraction left slow sweeps
standing. It keeps release 2.0's die, core, ports, pin order, pin shapes
and macro places, and release 4.0's registers and self-test.

.. list-table::
   :header-rows: 1

   * - commit
     - from, to (UTC, 2026-12-28)
     - checkout
     - what ran
     - end
   * - ``e217aa5``
     - 05:28 to 06:57
     - ``efov-r41-rel1``, clean
     - synthesis to the flow's GDS, then the ECO round
     - exit 2: the ECO round stopped on ``EST-0104`` (below)
   * - ``5d68924`` (swaps after the inserts)
     - 07:27 to 08:00
     - the same
     - the ECO round, its finishing, the own checks and the sign-off
     - stopped by hand after the sign-off's ``electrical`` failed on 12 pins of one reset net (below)
   * - ``74ed162`` (a buffer for each far group of loads)
     - 08:01 to 08:02
     - the same
     - the ECO round
     - stopped: the round found no pin of a load group by its escaped name
   * - ``ddbf82f`` (exact pin names)
     - 08:08 to 09:17
     - the same
     - the ECO round, its finishing, the own checks, the fault bench, the base digest, the sign-off and the views
     - exit 0: ``SIGNOFF PASS efov``, every own check passing, base digest written, views built
   * - ``ddbf82f``
     - 08:08 to 09:43 for the layout, the sign-off still running at 09:50
     - ``efov-r41-rel2``, clean
     - ``make signoff`` from an empty ``build``, without a stop
     - its ECO round's database matched the release run's: ``build/eco/final.def`` byte for byte, and ``base_digest: PASS 34 layers and 263369 components as in signoff/efov_release41.digest``

.. figure:: release-4.1.png

   The routed layout of release 4.1 (``build/eco``), Metal2 to TopMetal1,
   drawn by ``flow/layout_image.py``.

Register port across a reset
----------------------------

The bridge took ``reg_req & ~request & ~ack_seen`` as a new access once
the core was released. Either reset cleared ``request`` and ``reg_ack``, so
a request that the master still held after its acknowledge was taken
again after the release: performed twice, or with the next access's
fields, which the master may drive once it has ``reg_ack``. The new
register-side flop ``served`` has no reset; it is set while ``reg_ack`` is
1 and cleared on the first ``reg_clk`` edge that sees ``reg_req`` at 0, and
a new access needs it at 0. The testbench's ``resets`` run holds an
acknowledged read of ``ID`` over ``rst_n``, ``reg_rst_n`` and both, for
160 to 260 ns, with the bus changed to a write of 0x44 to
``SEARCH_RANGE``, with the read held, and with a held write of 0x1C to
``IRQ_ENABLE``. On release 4.0's bridge all nine cases failed::

   reg_ack 1 in 15 to 17 of the first 24 reg_clk cycles after the release
   SEARCH_RANGE reads 0x44 where 0x48 (rst_n) or 0x23 (reg_rst_n alone) was expected
   IRQ_ENABLE reads 0x1C where the reset value 0x3 was expected

and all pass on release 4.1's.

Sub-pixel estimate
------------------

Sums of absolute differences are V-shaped about their minimum, so a
parabola through the best sum and its two neighbours puts its vertex at
about ``s / (2 (1 - s))`` for a shift of ``s`` pixel: 0.056 for 0.1 pixel,
inside the quarter-pixel rounding's dead band below 1/8. Two lines of
equal and opposite slope through the same sums cross at ``s`` itself. The
estimates were compared with the reference model on sweeps of 20 frames
at ``SEARCH_RANGE`` 0x18, two seeds and both axes each, in three scenes:
the case generator's panorama, a smooth texture of 5 to 8 pixel features
with new noise of +/-8 in every frame, and the same texture with a fixed
noise pattern of +/-8 on the frame grid. The figures are the accumulated
transform's motion over the probe's, the least and greatest of the four
sweeps; the script was a scratch study and is not kept.

.. list-table::
   :header-rows: 1

   * - scene, pixel a frame
     - parabola, 1/4 pixel (release 4.0)
     - equiangular, 1/16 pixel
     - equiangular, 1/8 pixel (release 4.1)
   * - panorama, 0.05
     - 0.00
     - 0.82 to 0.90
     - 0.07 to 0.26
   * - panorama, 0.1
     - 0.00
     - 0.80 to 0.85
     - 1.01 to 1.11
   * - panorama, 0.2
     - 0.28 to 0.36
     - 0.85 to 0.87
     - 0.87 to 0.90
   * - new noise, 0.1
     - 0.19 to 0.21
     - 1.20 to 1.30
     - 1.21 to 1.31
   * - new noise, 0.2
     - 0.90 to 0.96
     - 1.15 to 1.17
     - 1.17 to 1.19
   * - fixed noise, 0.1
     - 0.00
     - 0.63 to 0.75
     - 0.81 to 0.92
   * - fixed noise, 0.2
     - 0.00 to 0.01
     - 0.68 to 0.73
     - 0.61 to 0.65

The 1/16-pixel compare was built first. Its fraction needs eight compares
a vector axis, and it synthesized at 53,032 um2 against release 4.0's
41,620 um2 (Yosys with the flow's area script, the compare alone). The
whole design then came to 998,504 um2 of cells at the floorplan, 53.05%
of the core against the 52% +/- 1 target, which the outline cannot follow.
At 1/8 pixel the fraction needs four compares and the vector store two
bits fewer an entry: the compare synthesized at 46,057 um2, and the
floorplan came to 986,718 um2, 52.83%. The 1/8-pixel fraction leaves a
dead band below 1/16 pixel, so a sweep of 0.05 pixel a frame is followed
only in part (the panorama's first row above); the 1/16-pixel version
followed it.

The ``drift`` case in the ``uniform`` run sweeps ten frames of 0.2 pixel
lateral and 0.1 pixel axial and ten back at 0.1 and 0.2, and holds
``TRANSFORM_X`` and ``TRANSFORM_Y`` to between half and twice the planted
motion:

.. list-table::
   :header-rows: 1

   * - register, sweep
     - planted
     - limits
     - release 4.1
     - release 4.0's RTL
   * - ``TRANSFORM_X``, first
     - +1.992
     - +0.996 to +3.984
     - +1.828
     - +0.773
   * - ``TRANSFORM_Y``, first
     - +1.016
     - +0.508 to +2.031
     - +1.062
     - +0.027
   * - ``TRANSFORM_X``, second
     - -1.016
     - -2.031 to -0.508
     - -1.023
     - +0.012
   * - ``TRANSFORM_Y``, second
     - -1.992
     - -3.984 to -0.996
     - -1.727
     - -0.730

in pixels. Release 4.0's RTL fails all four, release 4.1's passes them.

Fault met in the run
--------------------

The first run's ECO round found 64 slew misses on the sign-off's
extraction and stopped at its first ``insert_buffer``::

   eco: at start slew 64 capacitance 0 setup 0.37249671068664075 hold 0.0187440068771657
   [ERROR EST-0104] inconsistent parasitics state

The round swaps a ``sg13g2_buf_8`` driver for a ``sg13g2_buf_16`` by odb,
which leaves the estimator's parasitics out of date, and the next
``insert_buffer`` refuses to run. In release 4.0 no swap came before an
insert. The swaps now follow every insert (``5d68924``).

The resumed run's sign-off then failed ``electrical``::

   fail slew/func/slow_1p08V_125C: 12 pins over; worst u_frame_store.u_mbist_channel0.macro_men/RESET_B 1.062 ns (at most 0.9)

One core reset net ran from a driver at (844.8, 827.8) um, east of the
west macro column, into the upper frame channel and the kernel channel,
1.3 mm to its farthest load, with the self-test pin registers' resets and
four antenna diodes. Its halfway point lay over a frame macro, so the
round only swapped its driver for a ``sg13g2_buf_16``, and its estimate
from placement read the net as mended. A net whose halfway point lies
over a macro now gets a strong buffer for each group of loads more than
300 um away, at the corner of the L from its driver to the group, which
is the group's channel mouth, and its ``sg13g2_buf_8`` driver becomes a
``sg13g2_buf_16`` (``74ed162``, with the pins found by their exact names
in ``ddbf82f``). The round then split 12 nets into 14 groups::

   eco: 29 nets over 95% of the slew limit or over the capacitance limit, 25 get a strong driver, 5 of them halfway, 4 a stronger one; 12 halfway points over a macro; 12 nets split into 14 groups at their channel mouths
   eco: after round 1 slew 0 capacitance 0 setup 0.37249671068664075 hold 0.04094180665931773

The layout stages before the ECO round ran once, at ``e217aa5``; none of
the three fixes changed their inputs.

Stages
------

Each stage's timing in the sign-off's modes (``stage_timing:`` lines), in
ns, against release 4.0's run:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, ``func``, slow
     - hold, ``func``, slow
     - hold, ``shift``, fast
     - release 4.0, the same three
   * - global placement (ideal clocks)
     - -0.757
     - -0.171
     - -0.094
     - -1.918, -0.177, -0.096
   * - detailed placement (ideal clocks)
     - +0.107
     - -0.282
     - -0.145
     - +0.110, -0.258, -0.135
   * - clock tree
     - +0.097
     - +0.310
     - +0.100
     - +0.074, +0.293, +0.100
   * - global routes
     - +0.419
     - +0.239
     - +0.078
     - +0.372, +0.208, +0.041
   * - flow's finished database (its own extraction)
     - +0.373
     - +0.239
     - +0.019
     - +0.323, +0.197, +0.022
   * - ECO round's finished database
     - +0.376
     - +0.265
     - +0.039
     - +0.323, +0.199, +0.036

.. list-table::
   :header-rows: 1

   * - stage
     - release 4.1
     - release 4.0
   * - synthesis
     - 106,436 cells, 9,305 flops, 147 clock gates, 10 macros
     - 105,255 cells, 9,238 flops, 147 clock gates
   * - placement
     - 65,120 cells, 55.3% utilization, 489 free cells in the macro columns after global placement
     - 64,398 cells, 55.1%, 476
   * - floorplan (own utilization check)
     - 994,948 um2 of cells, 52.98% of the core
     - 986,408 um2, 52.8%

Verdicts
--------

``SIGNOFF PASS efov: 30 passed`` on the ECO round's database (run at
``ddbf82f``)::

   PASS  electrical   19 of 19 items passed, 230 s
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  lvs          11 of 11 items passed, 1153 s
   PASS  drc          3 of 3 items passed, 3293 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS efov: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_frame_cycles=30264 ... power_mw=30.076 period_ns=10 setup_slack_ns=0.37646 hold_slack_ns=0.039259

The worst data slew is 0.843 ns at the slow corner, and the worst slew at
a register clock pin 57.7 ps at the typical corner. The static IR drop is
0.084% on ``VDD`` (1.01 mV) and 0.083% on ``VSS``. The bench's runs took
45 s in all under the other runs' load, which the bench check notes.

``signoff run signoff/efov.toml --release -D run=build/eco`` on the same
database, from 09:18 to 09:38::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS efov: 31 passed; not applicable: rebuilt, levels, faults

The sign-off's power and IR checks with the self-test as their workload
(``make power-self-test``'s command, over the passing test of the run
``self_test``, 22,553 to 227,415 ns) ran beside it, from 09:18 to 09:32::

   PASS  power        4 of 4 items passed, 479 s
   PASS  ir           2 of 2 items passed, 865 s
        total: 87.04 mW on the run test=self_test, mode func, corner typ_1p20V_25C
        drop/VDD: 0.10458 % (at most 2), 1.26 mV at u_cg_kernel_logic_0_buffer (856.08, 1579.53)

The macros take 53.08 mW of it, as in release 4.0, and the standard cells
33.97 mW.

.. list-table:: Release 4.1 against release 4.0
   :header-rows: 1

   * - figure
     - release 4.1
     - release 4.0
   * - setup, hold (sign-off)
     - +0.376 ns, +0.039 ns
     - +0.371 ns, +0.036 ns
   * - ``power_mw``, workload, typical corner
     - 30.076 mW
     - 31.094 mW
   * - ``bench_frame_cycles``
     - 30,264
     - 30,229
   * - cells, synthesized and placed
     - 106,436 and 68,541
     - 105,255 and 67,897

``bench_frame_cycles`` is the workload's longest frame. The search and fit
keep their cycles, and the warp's length follows the fitted motion, which
the new fraction changes.

Own checks
----------

Every own check passed on the final database (``make signoff``'s
``checks``), and the fault bench passed:

.. list-table::
   :header-rows: 1

   * - check
     - release 4.1
     - release 4.0
   * - clock tree, slow corner, ``func``
     - insertion 2.003 to 2.520 ns, skew 0.517 ns, worst slew 0.227 ns
     - 2.051 to 2.592 ns, 0.542 ns, 0.388 ns
   * - trunk rule
     - 100.00% of 179,550 um
     - 100.00% of 183,312 um
   * - idle power, standard cells
     - 1.170 mW, 4.4% of 26.615 mW
     - 1.336 mW, 4.8% of 27.637 mW
   * - utilization
     - 52.98% at the floorplan, 57.2% routed
     - 52.8%, 57.0%
   * - spares
     - 1.30% of the cell area, 212.1 um at worst, 2,540 pins with an access point
     - 1.31%, 212.1 um, 2,540
   * - scan chains, scan flush, four-state reset, interface, TopMetal2
     - pass
     - pass

Each macro's worst read path (``flow/read_paths.tcl`` on the database)
keeps +2.132 to +2.413 ns in the frame and kernel banks and +1.259 to
+1.321 ns in the mosaic banks (release 4.0: +2.153 to +2.391 and +1.216 to
+1.302 ns).

Not run
-------

The clean run's own checks and sign-off had not ended when this record
was written, so only its layout and digest are given above. The own
checks ran on the final database only, as in earlier releases. The
mutant draw left release 4.0's six survivors and no new one.
