Revised floorplan, clean route and full sign-off
=================================================

The floorplan was revised after :doc:`signoff_experimental` (corridor west
of the west column, 180 um mosaic channels, frame and kernel capture flops
at the channels' east mouths, ties regrouped after global placement, clock
nets split to the fanout limit). Two layouts were built with it from the
same synthesized netlist, with eight threads.

* The first clean route used the stage scripts of commit ``ea21595``, which
  took every pair of chained repair buffers out after a setup repair.
* The layout of record used the scripts of commit ``0c28511``, which take
  out only chains of four or more. At global route that
  left -0.525 ns against -0.822 ns on the same clock-tree database.

Both global routes ended without overflow, and both detailed routes without
a marker. repair_design now runs on placement parasitics ahead of global
routing: on global-route parasitics it legalized the placement after every
few buffers, about a minute each time, and was stopped after 25 minutes.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          3315197        641815           19.36%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - experimental layout
     - first clean route
     - layout of record
   * - global-route overflow
     - 269
     - 0
     - 0
   * - detailed-router markers
     - 127
     - 0
     - 0
   * - setup, slow corner (sign-off)
     - -0.814 ns, 8 endpoints
     - -0.397 ns, 66 endpoints
     - -0.044 ns, 16 endpoints, -0.29 ns in all
   * - hold, fast corner (sign-off)
     - -0.010 ns
     - -0.031 ns
     - -0.005 ns, 4 endpoints
   * - pins over the slew limit, slow corner
     - 307
     - 669
     - 714
   * - pins over the capacitance limit, slow corner
     - 88
     - 78
     - 81
   * - routing, LVS and DRC checks
     - fail, fail, pass
     - pass, pass, pass
     - pass, pass, pass
   * - cells after finishing, area without fill
     - 1,137,716 um2
     - 1,139,137 um2
     - 1,138,763 um2

The sign-off run on the layout of record (``signoff run signoff/efov.toml
-j 8 --record``, 54 minutes) ended ``SIGNOFF FAIL`` on antenna, slack and
electrical, with mutants open. Every other check passed, DRC and LVS among
them, and the static IR drop was 0.12% (1.41 mV).

::

   FAIL  antenna      fail nets: 1 nets break an antenna rule: net23655 on Metal2 at u_warp.u_blend.captured[100]/D (ratio 228.31, at most 200.00)
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 714 pins over; worst _122222_/B 2.967 ns (at most 0.9)
                      fail capacitance/func/slow_1p08V_125C: 81 pins over; worst u_frame_store.u_bank0.u_macro/A_DOUT[47] 440 fF (at most 64)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.043668 ns, u_warp.u_rows.row_xf[1]/Q to u_warp.u_rows.acc_y[17]/D; 16 of 18507 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.005014 ns, u_warp.u_blend.port_wdata[28]/Q to u_mosaic_store.u_bank0.u_macro/A_DIN[28]
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL efov (not signed off): 25 passed; failed: antenna, slack, electrical; open: mutants Its worst setup path is the
warp's row stepping, a carry chain of 38 bits from ``u_warp.u_rows.row_xf``
into ``u_warp.u_rows.acc_y``. The hold misses are the warp's write data into
a mosaic bank at the fast corner.

Slew and capacitance
--------------------

The electrical misses are long nets that placement parasitics do not see:
the write data and address along the channels into the SRAM inputs (up to
0.86 ns against the macro pins' 0.38 ns at the fast corner) and the frame
banks' read data to the capture flops at the mouths. ``A_DOUT[47]`` of frame
bank 0 runs about 250 um to its three flops but reads 440 fF against the
pin's 64 fF, so the router detoured it through the crowded channel mouth.

An ECO round on the routed database (``flow/eco.tcl`` with the sign-off's
extracted parasitics) was tried on the first clean route. Its repair_design
fixed 377 nets with 101 buffers in a few seconds and the detailed router
ended without markers, but the sign-off routing check then found 72 clock
nets open and 148 minimum-area misses on Metal4 and Metal5, all on nets of
the double-width rule that the incremental route had rewired. The ECO's
result was therefore not used.

Two trials on the clock-tree database of the layout of record, judged at
global route, point at the next step. repair_design with a 30% margin on
slew and capacitance, still on placement parasitics, inserted 415 buffers
in 403 nets (22 in 23 nets without the margin), and the global route's
parasitics then showed 215 slew and 1 capacitance violators against 304
and 25. repair_design on global-route parasitics was stopped after 20
minutes, in which it had legalized the placement nine times and added 28
buffers.

Own checks on the layout of record
----------------------------------

::

   clock_tree: slow func clk 8671 sinks, insertion 1.722 to 2.226 ns, skew 0.504 ns
   clock_tree: slow func 13946 tree pins, worst slew 0.391 ns at u_cg_search_channel1_0_delay_0_buffer/A, 0 over 0.4 ns
   clock_tree: fast func clk 8671 sinks, insertion 0.795 to 1.019 ns, skew 0.224 ns
   trunk_rule: 437 trunk nets, 1429 leaf nets, 110014.1 um of trunk, ... 98.13% of the trunk length outside pin access on the rule
   trunk_rule: FAIL 209 trunk nets miss the rule
   topmetal2: 0 shapes on TopMetal2, TM2.bR 0 wide parallel runs within 50 um
   utilization: floorplan core 2889.60 x 1927.80 um (1.499:1), 52.1%; final 55.5% of the core

The pictures are ``final.png`` (routed layout) and ``density.png`` (for each
10 um tile, the covered fraction of the busiest of Metal2 to Metal5, white
empty and black full; the macros' own metal shows dark). Both were made
from this layout by ``make pictures`` (``flow/layout_image.py`` and
``flow/density_map.py``) and copied here.
