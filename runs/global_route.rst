First clock tree and global route
=================================

The clock-tree and routing stages (``flow/cts.tcl``, ``flow/route.tcl``)
were brought up on a copy of the placed design of the first placement run,
with four threads. The clock tree is built as the specification plans it:
a trunk from the south-edge pin to the root at the center of the logic
region (959 um, one segment), the unit gates beside the root, and taps in
each macro channel and logic region, with clock nets above the leaf buffers
on the double-width rule on Metal4 and Metal5.

The first global route, with layer adjustments of 0.3 on Metal2 and Metal3
and 0.15 above, overflowed at the west mouths of the mosaic channels, where
the mosaic store's per-bank write data and read data meet the warp's blend
flops and the mosaic manager's capture flops. Its 50 extra iterations took
23 minutes. A later run with the revised stage reduced the overflow to
269, mostly on Metal4 and Metal5 where the trunks and the grid share the
tracks, and went on to repair.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          668290        181213           27.12%             0 /  1 / 27
   Metal3          789210        303187           38.42%             2 /  0 / 33
   Metal4          812413         57826            7.12%             0 /  1 / 135
   Metal5          975841         97294            9.97%             2 /  0 / 74
   Total          3245754        639520           19.70%             4 /  2 / 269

.. list-table::
   :header-rows: 1

   * - figure
     - first global route
     - later run
   * - total overflow
     - 802
     - 269
   * - worst setup slack before repair, global-route parasitics
     -
     - -1.189 ns
   * - worst setup slack after repair
     -
     - -0.618 ns (142 endpoints)
   * - worst hold slack after repair
     -
     - +0.050 ns (41 hold buffers)

The setup figure rests on global-route parasitics, which read about 0.6 ns
pessimistic here against extracted ones. The worst paths end in the warp's
blend and row stepping (``u_warp.u_blend.result_mixed``,
``u_warp.u_rows.row_xf``).

Not reached in this session: detailed routing, the GDS, the insertion,
skew, clock-slew and trunk reports, and every sign-off check on a routed
layout.
