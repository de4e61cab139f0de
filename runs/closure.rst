Closure of the netlist after the row-stepping change
=====================================================

Two layouts were built by ``make`` from the netlist of commit ``ea9ff95``
(row stepping and blend selects registered a cycle ahead) with the
channel placement of :doc:`channel_placement`, the calibrated wire RC of
:doc:`rc_calibration`, and eight threads. Each was judged by the full
``signoff run`` and the project's own checks.

First layout, scripts of commit ``d8bd6e6``
-------------------------------------------

Setup closed with margin at every corner, and the sign-off's checks of
routing, DRC, LVS, IR drop, crossings, equivalence, clocks and the bench
passed::

   PASS  routing      6 of 6 items passed, 504 s
   PASS  drc          3 of 3 items passed, 2610 s
   OPEN  slack        37 of 39 items passed, 138 s
         fail hold/func/fast_1p32V_m40C: -0.026031 ns (at least 0), u_search.frame_address[6]/Q
              to u_frame_store.u_bank1.u_macro/A_ADDR[6]; 1 of 18783 endpoints miss
   OPEN  electrical   13 of 19 items passed, 131 s
         fail slew/func/slow_1p08V_125C: 332 pins over; worst channel5_repeater_46/A 2.058 ns
   OPEN  antenna      0 of 1 items passed, 97 s
         fail nets: 1 nets break an antenna rule: net20881 on Metal2 at u_search.load_kernel[0]/D
              (ratio 206.60, at most 200.00)

The project's clock-tree check failed on this layout, where the layout of
record had passed::

   clock_tree: slow func 14989 tree pins, worst slew 0.900 ns at u_cg_search_channel0_0_buffer/A, 13 over 0.4 ns
   clock_tree: slow func FAIL clk skew 0.686 ns over 0.6, 13 tree pins over 0.4 ns

The capture flops now stand in the pin channels, so the taps that the
tree builds for them stand there too. Each unit gate's driver at the center
of the logic region fed up to eight taps, three of them 1 to 1.5 mm away in
the west channels, over 0.57 pF of wire. ``repair_clock_nets`` only mends
the wire from the clock pin to the root, so these branches had no
repeater, and the late taps set the skew. The clock-tree stage now puts
``sg13g2_buf_16`` repeaters at most 500 um apart on every trunk branch
before the taps are balanced (commit ``ed20d13``).

The idle-power check did not run on this layout: Verilator stopped with an
internal error while building the testbench with tracing
(``V3Localize.cpp:210: AstVarRef not under function`` at the new task that
holds a register read over a reset release). The Liberty check of the
views failed with the skew (``clk spread 0.643 ns is over 0.6 ns``).

.. list-table::
   :header-rows: 1

   * - figure
     - layout of record (``0c28511``)
     - first layout (``d8bd6e6``)
   * - setup, slow corner
     - -0.044 ns, 16 endpoints
     - +0.372 ns
   * - hold, fast corner
     - -0.005 ns, 4 endpoints
     - -0.026 ns, 1 endpoint
   * - pins over the slew limit, slow corner
     - 714
     - 332
   * - pins over the capacitance limit, slow corner
     - 81
     - 0
   * - nets over the antenna ratio
     - 1 (228)
     - 1 (206.6)
   * - clock skew, slow corner (own check)
     - 0.504 ns
     - 0.686 ns
   * - worst clock-tree slew, slow corner (own check)
     - 0.391 ns
     - 0.900 ns
   * - trunk rule (own check)
     - 91.58% by the corrected check, 98.13% by the old one
     - 97.65%, 245 nets
   * - placed cells
     - 60,614
     - 67,060
   * - static IR drop
     - 0.12%
     - 0.10%

ECO trials
----------

The ECO stage (``flow/eco.tcl``) was tried three times on the second
channel trial of :doc:`channel_placement`, with that layout's sign-off
extraction, and judged by ``signoff run --only
parasitics,slack,electrical,antenna,clocks,routing``. On the layout of
record it had first been made to route without touching the clock trunks
(0 router markers, all 437 trunk nets unchanged, 23 minutes at four
threads).

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless said
     - before the ECO
     - ECO of ``24c21d7``
     - reworked ECO
   * - pins over the slew limit
     - 298
     - 191
     - 105
   * - pins over the capacitance limit
     - 1
     - 11
     - 0
   * - setup
     - -0.018 ns, 1 endpoint
     - -2.224 ns, 105 endpoints
     - -0.438 ns, 38 endpoints
   * - hold, fast corner
     - -0.021 ns
     - +0.032 ns
     - +0.042 ns
   * - routing check
     - pass
     - 6 errors
     - pass

The first form sized its new fanout buffers for their pin load alone,
because with only the SPEF loaded new nets get no wire parasitics
(``EST-0027``): ``fanout30185``, a ``sg13g2_buf_1``, carried 474 fF on the
path from ``tile_ready`` to ``u_mosaic.skid_data``. Its copies of the held
trunk wiring left out the patches at the pin vias, and all six routing
errors sat on them. The reworked stage estimates new nets with the
calibrated layer RC, copies the patches, drops new buffers that
legalization moves far from their nets, and fails when any figure ends
worse than it started. It still lost setup on a long new fanout net
(``fanout30189`` drives ``fanout30188`` 860 um away, 456 fF extracted,
about twice the estimate), and its last form was not run end to end. The
ECO is therefore kept out of ``make signoff``, which judges the flow's own
database, and stays open.

Layout of record, scripts of commit ``ed20d13``
-----------------------------------------------

The clock-tree stage with repeaters on long trunk branches was run on the
same placement (``build/flow2``, eight threads), then routed and
finished. Global routing ended without overflow and detailed routing
without a marker; antenna repair added 248, 22 and 4 diodes in its three
rounds. The full sign-off run on it (``signoff run -D run=build/flow2
--record``, 44 minutes) passed every check but electrical. It reported
antenna and slack as failed only because their pending rows, written for
the layout of record of ``0c28511``, no longer failed; with the rows
removed, a rerun of those checks gave::

   PASS  antenna      1 of 1 items passed, 66 s
   OPEN  electrical   13 of 19 items passed, 99 s
   PASS  slack        39 of 39 items passed, 102 s

The own checks all passed but the trunk rule::

   clock_tree: slow func clk 8808 sinks, insertion 2.005 to 2.449 ns, skew 0.443 ns
   clock_tree: slow func 15157 tree pins, worst slew 0.178 ns at u_cg_search_drive_repeat_38_buffer/A, 0 over 0.4 ns
   idle_power: idle 3.9133 mW over 200000 ns, busy 44.6768 mW over 2484532 ns, 8.8% (limit 15%)
   trunk_rule: 585 trunk nets, 1623 leaf nets, 134035.0 um of trunk, ... 97.65% of the trunk length outside pin access on the rule
   trunk_rule: FAIL 266 trunk nets miss the rule

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (``d8bd6e6``)
     - layout of record (``ed20d13``)
   * - setup, slow corner
     - +0.372 ns
     - +0.397 ns
   * - hold, fast corner
     - -0.026 ns, 1 endpoint
     - +0.007 ns
   * - pins over the slew limit, slow / typical / fast corner
     - 332 / 41 / 1
     - 404 / 68 / 12
   * - pins over the capacitance limit
     - 0
     - 0
   * - nets over the antenna ratio
     - 1 (206.6)
     - 0
   * - clock skew, insertion, slow corner (own check)
     - 0.686 ns, 2.390 ns
     - 0.443 ns, 2.449 ns
   * - worst clock-tree slew, slow corner (own check)
     - 0.900 ns
     - 0.178 ns
   * - trunk rule (own check)
     - 97.65%, 245 nets
     - 97.65%, 266 nets
   * - idle power (own check)
     - not run (testbench build)
     - 8.8%
   * - static IR drop
     - 0.10%
     - 0.11%
   * - placed cells
     - 67,060
     - 67,038

The slew misses are long nets that placement parasitics underestimate:
47 of the worst pins of the first layout were channel repeater inputs,
fed from the logic region along the channels, and most of the rest are
capture-flop outputs leaving the channels and the buffers that repair put
on them. Their number moves from layout to layout (298, 332, 404) with
the routes that the router finds, not with the change made. The ECO round
that would repair them on the sign-off's extraction is not yet sound (see
above), and repair on global-route parasitics legalizes the placement
after every few buffers. Both stay open. The trunk rule's misses are the
router's pin access on Metal2 and Metal3 beside the strong tree buffers,
which reaches over the 3 um that the check allows.
