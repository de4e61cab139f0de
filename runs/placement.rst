First placement
===============

The whole RTL with three search rows was taken through synthesis, the
floorplan, the grid, global placement with scan stitching, timing repair
and detailed placement (``make place`` at commit ``7fa31da``, four threads).
The floorplan sized the core from the netlist at 52% utilization, counting
standard cells and macros.

.. image:: place.png
   :width: 600

::

   floorplan: core 2889.60 x 1927.80 um, cells 937613 um2, macros 1956399 um2, utilization 52.0%
   place: 60189 cells: 40774 logic, 8742 flops, 9465 buffers, 1187 ties, 11 clock gates, 10 macros
   place: utilization 53.6%, worst setup slack 0.034 ns, total negative slack 0.000 ns, slow corner
   check_floorplan: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after detailed placement
   * - worst setup slack, slow corner
     - -0.08 ns
     - +0.034 ns
   * - total negative slack
     -
     - 0.000 ns
   * - placed cells
     -
     - 60,189
   * - utilization
     - 52.1%
     - 53.6%

The slack is with ideal clocks, scan flops in place, the clock gates, the
5% OCV and 4% aging derates and 0.3 ns of uncertainty. It meets the trial
target of -0.5 ns. The placer's routability pass ended at a weighted
congestion of 1.17 without reaching its target, and the logic spreads
south of the macro columns, as the picture shows. A first global route of
a placement of the same netlist, made while the routing stage was written,
overflowed at the west mouths of the mosaic channels, where the warp's blend
loop, the mosaic manager's capture flops and the mosaic store's multiplexers
meet.

Three faults were found and mended while the flow was brought up. Buffers
added by timing-driven placement had no supply connection until
``global_connect`` followed placement. The channel density caps, made by
``create_blockage -soft -max_density``, came out hard, and detailed
placement then failed on about 1,500 cells in the channels, so they are
made through odb as soft blockages. Metal5 straps over the logic blocked
the rails' via stacks to TopMetal1, so Metal5 straps stand over the macros
only.

Not run here: the clock tree, hold repair, routing and every check that
needs them. The placed cell count, 60,189, is far above the plan's 32,000
(see the trial synthesis record).
