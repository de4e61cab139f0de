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

Slew at its cause, scripts of commit ``a4b0232``
-------------------------------------------------

The 404 slew pins of the layout of record sit on 157 nets. Each was read
on the final database with the sign-off's extraction (driver, loads and
their places, the router's wire length by layer). Their routes run 1.5 to
2.5 times the length that placement and repair estimate:

.. list-table::
   :header-rows: 1

   * - net
     - pins' half-perimeter
     - routed length (Metal2 / 3 / 4 / 5)
     - slew, placement estimate / sign-off
   * - ``u_mosaic_store.bank_wdata[121]`` (``sg13g2_inv_2`` in the lower
       east channel, repeaters in both east channels)
     - 987 um
     - 2,449 um (464 / 769 / 433 / 784)
     - 0.70 / 1.74 ns at ``channel5_repeater_50/A``
   * - ``net26090`` (frame input buffer at the west mouth to a multiplexer in the logic region)
     - 1,637 um
     - 2,262 um (391 / 322 / 246 / 1,303)
     - 0.61 / 0.92 ns at ``_139515_/A0``
   * - ``u_warp.u_crossbar.captured[9]`` (capture flop deep in a frame
       channel to the logic region)
     - 862 um
     - 1,637 um (4 / 882 / 598 / 154)
     - see below

The first kind crosses a macro column. A channel opens only at its core
end and the macros block Metal1 to Metal4, so a net between two channels
goes out through one mouth and in through the other. 89 of the 157 nets
joined cells in two channels: the placer had put their drivers, or the
buffers that repair added, in one channel (the 20% density cap let it),
and its wire model does not see the macros. The third kind stays in its
channel on paper: the capture flop's route left the frame channel west
through the corridor, ran north on Metal4 and east along the 20 um gap
between two back-to-back macros, because each frame channel carries 384
capture outputs and 104 macro inputs out of one mouth. 65 nets ran from
a channel to the logic region.

Three changes went into the scripts, each judged at global route:

- while the rest is placed, the channels are hard placement blockages
  around their own cells (capture flops and repeaters); the blockages go
  again before legalization;
- each net that feeds repeaters deep in a channel enters it through a
  repeater of its own at the mouth, 388 in all (58, 58, 126, 73 and 73 a
  channel), so that every estimated wire runs where the router can lay
  it;
- after global routing, repair runs on the global routes' parasitics,
  written once and read back as annotation (the nets that repair changes
  are estimated from placement), in two rounds, and each net still over
  a limit on its route gets a ``sg13g2_buf_8`` beside its driver.

On the clock-tree database of the layout of record, the first round alone
took the global routes' misses from 278 to 41 in 8 minutes (four
threads); repair counts the rest repaired and adds nothing, because its
buffering follows the straight wire. On the new layout the route stage
printed::

   route: round 1, 287 slew and 3 capacitance misses on global-route parasitics
   route: round 2, 78 slew and 0 capacitance misses on global-route parasitics
   route: 26 nets long on their routes get a strong driver
   route: after repair, 0 slew and 0 capacitance misses on global-route parasitics

Global routing ended without overflow (Metal2 29.1%, Metal3 40.9%,
Metal4 9.8%, Metal5 12.9% of resources).

ECO with strong drivers, commit ``9df9134``
-------------------------------------------

The ECO stage (``flow/eco.tcl``) now repairs as the route stage's last
step does: each net over the slew or capacitance limit on the sign-off's
extraction gets a ``sg13g2_buf_8`` beside its driver, and ``repair_design``
runs only with ``ECO_REPAIR=design``. Setup and hold repair, legalization,
held trunks and the stage's own failure on any figure made worse are as
before. A round that leaves hold worse than it found it is followed by a
second round.

On the layout of record of ``ed20d13`` (``build/flow2``, six threads,
its sign-off parasitics), the stage printed::

   eco: at start slew 404 capacitance 0 setup -0.4045728311320756 hold 0.0069542151783256925
   eco: 157 nets over the limits get a strong driver
   eco: after round 1 slew 0 capacitance 0 setup -0.4045728311320756 hold -0.14565260521056547
   eco: after round 2 slew 0 capacitance 0 setup -0.4045728311320756 hold 0.010097922783764408
   eco: 167 cells new or resized, 334 nets rewired
   eco: 585 trunk nets unchanged, 22 of 1623 leaf nets rerouted and checked

(The setup figure is the flow constraints' ``test_mode`` to
``scan_out[7]`` path, which the sign-off's modes hold by case analysis.)
The first round's faster edges broke hold at the frame banks' ``A_DIN``
pins by 0.15 ns, and the second round's hold repair mended it. The
sign-off on the result (``--only parasitics,slack,electrical,antenna,routing``)::

   PASS  antenna      1 of 1 items passed, 46 s
   OPEN  electrical   13 of 19 items passed, 146 s
         fail slew/func/slow_1p08V_125C: 48 pins over; worst _149815_/B1 1.313 ns (at most 0.9), channel5_repeater_26/A 1.201 ns (at most 0.9)
         fail slew/func/typ_1p20V_25C: 8 pins over; worst _149815_/B1 1.094 ns (at most 0.9)
         fail slew/func/fast_1p32V_m40C: 1 pins over; worst _149815_/B1 0.9206 ns (at most 0.9)
   PASS  parasitics   3 of 3 items passed, 148 s
   PASS  slack        39 of 39 items passed, 149 s
   PASS  routing      6 of 6 items passed, 213 s
   figures: wire_length_um=4.9585e+06 period_ns=10 setup_slack_ns=0.37661 hold_slack_ns=0.031781

Slew fell from 404 to 48 pins, setup stayed at +0.377 ns (from +0.397),
and hold rose from +0.007 to +0.032 ns. The 48 are new nets that the
stage estimates from placement and the router laid longer. DRC and LVS
were not run on this database.

On the release 1.0 database (:doc:`release-1.0`, six threads, the
release's own sign-off parasitics) the stage printed::

   eco: at start slew 39 capacitance 0 setup -0.44730931336145674 hold 0.01845890159637863
   eco: 18 nets over the limits get a strong driver
   eco: after round 1 slew 1 capacitance 0 setup -0.44730931336145674 hold 0.047865601725908355
   eco: 0 nets over the limits get a strong driver
   eco: after round 2 slew 1 capacitance 0 setup -0.44730931336145674 hold 0.047865601725908355
   eco: 19 cells new or resized, 39 nets rewired
   eco: 622 trunk nets unchanged, 13 of 1666 leaf nets rerouted and checked

The full sign-off of the result (``signoff run -D run=build/eco-rel``,
with the locked limits beside the checkout) passed every check but
electrical::

   OPEN  electrical   17 of 19 items passed, 161 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst _181119_/A1 0.9022 ns (at most 0.9)
         fail slew/shift/slow_1p08V_125C: 1 pins over; worst _181119_/A1 0.9022 ns (at most 0.9)
   PASS  slack        39 of 39 items passed, 163 s
   PASS  routing      6 of 6 items passed, 499 s
   PASS  lvs          11 of 11 items passed, 785 s
   PASS  drc          3 of 3 items passed, 2396 s
   SIGNOFF OPEN efov (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

with setup +0.230 ns (release +0.161), hold +0.047 ns (release +0.018)
and power 48.74 mW. The one pin left is on a net that the route stage
had already given a ``sg13g2_buf_8``, so the ECO left it alone: the
driver stands in the upper east channel and ``_181119_`` in the lower
one. The global placer had put that gate on the 20 um gap between two
back-to-back macros (at y = 1,067.6 um), and legalization moved it 357 um
into the lower channel. After global placement 3,374 free cells stood in
the macro columns, in the channels or over the macros, although the
channels were hard blockages: the placer lets cells into blocked bins at
its final overflow, and legalization takes them to the nearest rows.

ECO with a margin
-----------------

The stage now also takes nets over 95% of the slew limit, since the new
nets are estimated from placement until the sign-off extracts them, and
swaps a ``sg13g2_buf_8`` driver for a ``sg13g2_buf_16``. On the release
1.0 database (six threads)::

   eco: at start slew 39 capacitance 0 setup -0.44730931336145674 hold 0.01845890159637863
   eco: 26 nets over 95% of the slew limit or over the capacitance limit, 24 get a strong driver, 2 a stronger one
   eco: after round 1 slew 0 capacitance 0 setup -0.44730931336145674 hold 0.047865601725908355
   eco: 622 trunk nets unchanged, 13 of 1666 leaf nets rerouted and checked

and the sign-off of timing, electrical, antenna and routing on the
result::

   PASS  antenna      1 of 1 items passed, 58 s
   FAIL  electrical   19 of 20 items passed, 158 s
         fail pending/*: nothing fails under the pending row efov:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  slack        39 of 39 items passed, 160 s
   PASS  routing      6 of 6 items passed, 226 s
   figures: wire_length_um=5.4688e+06 period_ns=10 setup_slack_ns=0.23018 hold_slack_ns=0.047101

Every slew, capacitance and fanout item passed at every corner and mode;
the one failure is the pending row, which no longer had anything to
hold. ``make signoff`` now runs this ECO on the flow's database and
judges the result, and the electrical row is gone from the pending list.

Release 1.1
-----------

``make signoff`` from a clean checkout of ``628ed1a`` (:doc:`release-1.1`)
built the same flow database as release 1.0, stage for stage, ran the ECO
on the sign-off's extraction of it with the same result as the trial
above (24 strong drivers, 2 stronger ones, hold +0.048 ns on the flow's
estimate), and its sign-off ended ``SIGNOFF PASS efov: 29 passed``, with
setup +0.230 ns and hold +0.047 ns. ``signoff run --release`` on the same
database also gave ``SIGNOFF PASS``. The trunk rule is the one
requirement left open.

Trunk rule, release 1.2
-----------------------

The trunk rule's misses lay at the pins of the tree's own buffers: the
detailed router reached them over single-width Metal2 and Metal3 pieces
of 3 to 25 um, and did so nearly as often with the trunks routed alone
on the whole stack, so the cause was the router's pin access and layer
choice, not congestion. Routed alone with Metal4 as the lowest routing
layer, the trunks reach every pin by a via stack. The route stage now
does that in a session of its own and routes every other net around the
held trunks (:doc:`trunk_rule`). ``make signoff`` from a clean checkout of
``28229c6`` (:doc:`release-1.2`) ended ``SIGNOFF PASS efov: 29 passed``
with setup +0.260 ns and hold +0.049 ns, and every own check passed, the
trunk rule at 100.00% of trunk length::

   trunk_rule: 622 trunk nets, 1666 leaf nets, 140252.0 um of trunk, 65010.0 on Metal4 and 73328.9 on Metal5 at double width, 1913.1 pin access, 0.0 elsewhere, 100.00% of the trunk length outside pin access on the rule
   trunk_rule: PASS
