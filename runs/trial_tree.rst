Trial clock tree with the leaf gates
====================================

Release 3.0 adds 130 leaf clock gates to the eight unit gates. Before the
release run, the tree stage was built once on a placed database of the
gated RTL in a folder of its own, to see whether the structure that the
design review asks for (faults P1 and P2) holds skew, clock slew, hold
and the port registers' window. It does, with placement estimates: every
own check passed at every corner and mode.

The run was ``make trial-tree TRIAL_PLACE=build/flow TRIAL_OUT=build/trial
FLOW_THREADS=4`` at commit ``24cc2e7``, on ``build/flow/place.odb`` from
``make place FLOW_THREADS=4`` of the same RTL and placement scripts
(commit ``604986a``, whose RTL and placement inputs ``24cc2e7`` keeps).
The placement gave 60,584 cells with 138 clock gates and +0.084 ns of
setup at the slow corner. The tree stage and its checks took 7 min 25 s.
The sign-off itself needs a routed database and was not run here; the
release run judges the same structure at sign-off.

Structure
---------

A leaf gate hangs on the tap that holds most of its registers. There the
tap's ungated registers go under a stage buffer of their own, beside the
gates' clock pins, so that both kinds of branch have one stage between the
tap and the leaf levels. Each gate drives one ``sg13g2_buf_8`` beside it,
which drives the leaf buffers of its registers (at most eight registers a
leaf buffer, within 120 um), so the gate never drives a register (P1).
Balancing works at three levels in each round: the children of a gate's
buffer, the branches of a tap (the ungated stage and each gate, counted
with its own delay), and the taps, as before (P2).

::

   cts: 130 leaf gates, each under a tap with its own buffer and 854 leaf buffers in all
   cts: balancing round 0, target 2.233 ns (u_cg_search_logic_0), latest sink 2.381 ns, 107 delay stages, 0 shortened
   cts: balancing round 4, target 2.262 ns (u_cg_fit_logic_1), latest sink 2.370 ns, 0 delay stages, 0 shortened
   cts: widest tap spread 0.381 ns (u_cg_warp_logic_0), leaf gate mean furthest from its tap's -0.092 ns (u_warp.u_cg_setup_sine.u_cell)
   cts: tree cells sg13g2_buf_16 1192, sg13g2_buf_2 65, sg13g2_buf_4 55, sg13g2_buf_8 1048, sg13g2_dlygate4sd2_1 21
   clock_tree: slow func 138 clock gates, 2521 clock nets, 0 gates not one level above a leaf buffer, 0 nets over 8 loads

Across the 130 gates, the mean arrival of a gate's registers lies from
-0.092 to +0.051 ns of its tap's mean (median -0.001 ns), and the spread
within a gate has a median of 0.016 ns and a 90th percentile of 0.047 ns.
The widest, 0.265 ns, is ``u_mosaic.u_cg_tile_data``, whose 64 registers
stand beside the tile output pins and the mosaic manager, over more than
eight 120 um clusters, so it gets one more buffer level.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - trial tree
     - release 2.0, routed (own checks)
   * - skew, slow / typical / fast
     - 0.6 ns
     - 0.496 / 0.315 / 0.210 ns
     - 0.525 ns (slow)
   * - insertion, slow
     - 3.0 ns
     - 1.874 to 2.370 ns
     - 1.938 to 2.463 ns
   * - worst clock slew at any tree pin, slow
     - 0.4 ns
     - 0.147 ns
     - 0.183 ns
   * - register clock-pin slew, typical
     - 150 ps (sign-off)
     - 59 ps worst of 8,980 pins
     - passed at sign-off
   * - port registers against the mean arrival, slow / typical / fast
     - 300 ps
     - +0.201 / +0.129 / +0.088 ns (``u_mosaic.tile_data[7]``)
     - passed at sign-off
   * - hold, fast corner, func and shift, after the stage's repair
     - 0 ns
     - +0.100 ns, +0.100 ns
     - +0.044 ns at sign-off
   * - setup, slow corner, func, after the stage's repair
     - 0 ns
     - +0.075 ns
     - +0.261 ns at sign-off

Before the stage's repair the fast corner's hold was -0.059 ns in both
modes, on scan data hops, as in release 2.0's tree. The reg_clk tree of 83
registers, now with two leaf gates in the bridge, has 0.021 ns of skew.

Each of the trial's checks was seen failing on a bad input, on edited
copies of a trial database: a leaf gate wired to drive eight registers
directly failed the structure rule, fanout, clock slew (0.489 ns), skew
(0.665 ns), clock-pin slew (0.324 ns), the port window (+0.405 ns) and
hold; a leaf buffer of port registers moved 1.5 mm failed skew, the port
window and clock-pin slew; and a missing database failed every section.

Not checked here
----------------

The figures are placement estimates. Routing, extraction, the sign-off's
own clocks and timing checks, the trunk rule on the 882 trunk nets (each
leaf gate adds short ones) and power were not run; the release run covers
them. The port window check is the project's reading of the sign-off's
rule with flat 300 and 500 ps limits. A gate whose registers span more
than eight clusters stands two levels above its leaf buffers, and the
shortest delay stage (about 0.1 ns at the slow corner) leaves a gate's
group up to about 0.1 ns early of its tap. The placed database came from
four threads, where the release run uses eight.
