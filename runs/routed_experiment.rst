First routed layout (experimental)
==================================

To reach the project's own checks before the overflow was cured, the
routing stage was run with ``ROUTE_ALLOW_CONGESTION=1``, which carries a
global route with overflow on to detailed routing. The run used the stage
scripts of this commit on a copy of the placed design in a scratch folder,
four threads, and went on through finishing (GDS, netlist, SPEF and a
timing view for each corner). It is not a sign-off layout: the detailed
router ended with markers left, and ``signoff run`` was not run on it.

Own checks on this layout
-------------------------

::

   clock_tree: slow func clk 8671 sinks, insertion 1.598 to 2.065 ns, skew 0.468 ns
   clock_tree: slow func 14148 tree pins, worst slew 0.284 ns at clkbuf_5_21__f_u_input_u_cg_capture_logic_0/A, 0 over 0.4 ns
   clock_tree: fast func clk 8671 sinks, insertion 0.731 to 0.949 ns, skew 0.218 ns
   trunk_rule: 422 trunk nets, 1473 leaf nets, 105605.4 um of trunk, ... 97.91% of the trunk length outside pin access on the rule
   trunk_rule: FAIL 190 trunk nets miss the rule
   idle_power: idle 3.9444 mW over 200000 ns, busy 41.9882 mW over 2481732 ns, 9.4% (limit 15%)
   scan_flush: PASS
   scan_chains: PASS 8 chains, every clock gate on scan_en
   utilization: PASS floorplan 52.1% (target 52%), final 55.5%

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - this layout
   * - insertion delay, slow corner
     - 3.0 ns
     - 2.065 ns
   * - skew, slow / typical / fast
     - 0.6 ns
     - 0.468 / 0.310 / 0.218 ns
   * - clock slew at every tree pin, slow corner
     - 0.4 ns
     - 0.284 ns
   * - trunk length on the rule
     - 100%
     - 97.91% (190 nets miss)
   * - idle power against busy
     - 15%
     - 9.4%
   * - worst setup slack, slow corner
     - 0
     - -0.65 ns (TNS -63.9 ns)
   * - worst hold slack
     - 0
     - +0.05 ns
   * - detailed-router markers
     - 0
     - 127 after a reroute of the trunks
   * - antenna violations
     - 0
     - 0

The trunk figures are those of the trunk check as committed with this
record. An earlier form of the check, which counted any wire that touched
the 3 um surround of a pin as pin access, had printed 99.49% and 24 nets
on the same layout, and that figure was first given here by mistake. The
misses are pieces of Metal2 and Metal3 at single width, up to 131 um on one
net, that the detailed router laid on the upper levels of the leaf trees
and beside the tree's drivers. The
setup misses are the warp's blend and row stepping, as at global route.
The idle figure rests on the bench's idle window on this layout's netlist
and parasitics; it is an estimate while the layout is not signed off.

Next: cure the overflow at the mosaic channel mouths, so that detailed
routing starts clean, close the warp's paths in the RTL or by repair, and
pin the trunk pieces to Metal4 and Metal5.
