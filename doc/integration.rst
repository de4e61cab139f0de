Integration notes
=================

``efov`` is a flat hard block for the chip's top level. These notes give what
the chip must provide and what it receives.

Hand-off views
--------------

``make signoff`` builds the views from a clean checkout into ``build/flow/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``final.gds``
   * - abstract
     - ``efov.lef``
   * - timing, per corner
     - ``efov_slow_1p08V_125C.lib``, ``efov_typ_1p20V_25C.lib``, ``efov_fast_1p32V_m40C.lib``
   * - netlist
     - ``final.v``
   * - parasitics, per corner
     - ``final_CORNER.spef``
   * - constraints
     - ``constraints/efov_func.sdc``, ``constraints/efov_shift.sdc``, both sourcing ``constraints/efov_grade.sdc``

The timing views are written one corner to a session, so that the fast view
carries the fast clock-to-output.

Supplies
--------

The block's supply pins are its TopMetal1 vertical straps, ``VDD`` and
``VSS``. The chip joins them from TopMetal2, which the block leaves empty.
The static IR drop inside the block is held to its share of the chip's 2%
budget per rail, because the drops of the chip grid and the block add.

Clocks and resets
-----------------

``clk`` (100 MHz) enters at the middle of the south edge, and ``reg_clk``
(50 MHz) beside it. The two clocks are asynchronous. Each reset is
active low, may assert asynchronously and must be held for at least 160 ns.
The block synchronizes the release itself.

Test
----

In mission mode the chip must hold ``scan_en`` and ``test_mode`` at 0 and
tie ``scan_in[7:0]`` low. The function SDC holds ``scan_in`` at 0 by case
analysis, so a toggling ``scan_in`` would be untimed. In shift mode both
clocks come from the tester at 25 MHz. Chains 0 to 6 hold the ``clk`` flops
and chain 7 the ``reg_clk`` flops.

Ports
-----

The frame source must raise ``in_valid`` with a frame's first beat without
waiting for ``in_ready``, which is 0 while the block waits. The tile
receiver must keep its stored byte wherever a tile that it already holds
comes again with a zero byte. :doc:`interface` gives the full port and
register behaviour.
