Release 2.0 layout: spares and the flow's three weaknesses
==========================================================

Release 2.0 lays the block out anew from release 1.3's function, with spare
cells, and with the three weaknesses of release 1.2's flow worked at their
cause. This record gives the trials that decided each step, with the
figures before and after. The runs were made with eight threads on the
netlist of release 2.0. ``dev`` is a run in a working checkout from the
scripts of commit ``aeb11f0`` (its global placement stage from a copy of
the same placement procedures before a rewrite that changed no figure);
``candidate 1`` is ``make signoff`` from a clean checkout of commit
``c977141``, stopped in detailed routing; the release run is in
:doc:`release-2.0`.

Spares
------

``flow/spares.tcl`` places the spares after global placement, after the
scan chains are stitched and with the channel cells still held
(``insert_spares``, called from ``flow/global_place.tcl``). Islands stand
on a staggered lattice, rows 195 um apart and islands 390 um apart along a
row, every other row shifted by 195 um, so that every point lies within
195 um of a lattice point. Each lattice point moves to the nearest free
spot of two abutting rows, and a point with no spot within 146 um (over a
macro column or off the core) is dropped. Each channel group goes to the
middle of its channel. The stage fails if the area leaves 1% to 2% or a
row point lies over 250 um from every island::

   spares: 54 islands at a pitch of 195 um, 17 cells each
   spares: channel group c2 below u_frame_store.u_bank0.u_macro at (442.1, 1164.2), 10 cells
   spares: 968 cells: 54 sg13g2_and2_1, 59 sg13g2_nor2_1, 54 sg13g2_tiehi, 59 sg13g2_dlygate4sd3_1, 59 sg13g2_buf_8, 59 sg13g2_buf_4, 172 sg13g2_tielo, 108 sg13g2_sdfrbpq_1, 54 sg13g2_xnor2_1, 59 sg13g2_mux2_1, 59 sg13g2_nand2_1, 54 sg13g2_or2_1, 118 sg13g2_inv_1
   spares: area 16042.9 um2 of 1076403.7 um2 of standard cells, 1.49%
   spares: worst distance 212.1 um, from (844.8, 1018.7) to island i30, over the rows every 10 um

Pitches of 260 and 140 um failed the stage's own bounds (0.99% of the area
and 276.4 um; 2.59%). With the spares in the global placement database the
CI flow checks passed in all three modes, ``signoff run --early`` passed
``constrained``, ``sdc`` and ``exceptions``, and detailed placement moved
none of the 968 spares. With the spare flops' clock pins taken off, the
same database failed ``ci_checks`` and ``--early`` with 108 unclocked
register clock pins in each mode, which is the review's fault S1. Setup
and hold after legalization were the same with and without spares (worst
setup -3.72 ns and hold +0.04 ns before repair, wire length +0.2%).

On the dev run's finished database the own spare check passed with 1.30%
of the standard-cell area (the cell area grows by repair and the tree
after the spares are placed) and the same worst reach. Each spare flop got
a leaf of the tree. Most islands' flops are on a unit gate's net, because
most registers are. Only island ``i10`` is on the ungated ``clk`` net, and
the spare map gives the distance from each island to the nearest ungated
``clk`` leaf with room (up to 1,876 um, from channel group ``c4``). The
clock tree stage's balancing target was 2.326 ns in the release run
against 2.329 ns in release 1.3 (2.533 ns in the dev run, whose placement
moved cells beside the columns). Islands at the corners of the core take
leaves on long branches of their gates, and in candidate R the two flops
of island ``i07`` were the latest sinks of the tree (see below).

Placement over the macro columns
--------------------------------

Release 1.1 had 3,374 free cells in the macro columns after global
placement, and release 1.3's legalization moved 213 cells into the pin
channels, the longest 367 um (counted afresh on release 1.3's databases
with ``channel_census``: 21, 37, 21, 52 and 82 cells into channels 1 to 5).
The cause is the placer: it lets cells into blocked and fully used bins
at its final overflow, and the legalizer takes them to the nearest rows.

Three ways to keep the placer out of the columns were tried.

.. list-table::
   :header-rows: 1

   * - trial
     - cells in the columns after global placement
     - what else it did
   * - a region of three boxes (the logic between the columns and the strips below them) holding every free cell
     - 12,582 over a macro
     - the placer took the region's bounding box, the whole core, and the buffers that timing-driven placement adds join no group
   * - a region of one box, the logic between the columns, timing-driven
     - not reached
     - the placer's own repair pass did not finish in over ten minutes, and the run was stopped
   * - the same region, as a second pass from the first pass's places, not timing-driven
     - 0
     - the whole netlist was placed again inside the region: wire length +13%, worst setup at this stage -5.66 ns against -2.23 ns
   * - each cell left in a column moved to the nearest point beside it, inner edge or foot (dev, candidate 1)
     - 0 (611 moved)
     - see below

With the cells moved beside the columns, and with the cells that repair
and the tree put over a macro sent to the channel that holds their pins
before each legalization, no legalization of the dev run moved a cell into
a channel that its nets do not reach::

   channels: place_repair 516 cells in the macro columns, 450 to the channel of their pins, 66 beside the column
   channels: place_repair legalization, 120 cells moved into a channel, 0 foreign cells
   channels: cts_repair legalization, 0 cells moved into a channel, 0 foreign cells
   channels: route_timing legalization, 0 cells moved into a channel, 0 foreign cells

The placement cost the route, though. The moved cells stood at the inner
edge of the west column, at the mouths of the frame and kernel channels,
where every read-data net leaves its channel. The route stage's global
routes needed 82 extra rounds where release 1.3's needed 33, and after the
first 49 it dropped the double width of one frame clock trunk to finish
(``GRT-0273``, candidate 1 as well; the trunk's detailed route kept the
rule, and the dev run's trunk check passed at 100.00%). Five rounds left 1,883 overflow, 1,420 of it on Metal2, in tiles at
x = 785 to 828 um beside the frame channels' mouths. Slew repair on the
global routes then left 34 pins over the limit (dev; candidate 1 24),
where release 1.3 left none, and the extracted setup of the dev run was
-0.558 ns, on a path of the mosaic manager through 17 wire repeaters,
whose middle gates the placer had put in the strip below the east column
(as it did without the moves), 1.3 mm from its endpoint::

   stage_timing: global_route func slow_1p08V_125C setup 0.271 hold 0.228
   stage_timing: final func slow_1p08V_125C setup -0.558 hold 0.189

A second trial (candidate P, commit ``7cd772a``) took each moved cell to
the inner edge or the foot, whichever lay nearer the pins that it
connects. The router then kept every trunk's rule and needed 42 extra
rounds, but slew repair on the global routes still left 32 pins over the
limit, and hold on the global routes read -0.335 ns at the fast corner.
It was stopped there. Since the moves cost the slew and hold targets, they
are not kept: candidate R (commit ``68d4e4f``) and the release run (commit
``f156581``, whose stages before the ECO round are those of ``68d4e4f``
and gave a byte-identical flow database) leave the placer's leftovers to
legalization as release 1.3 did, and count them. The
weakness stays listed in the README.

.. list-table:: Channels and route, by run
   :header-rows: 1

   * - figure
     - release 1.3
     - dev, moved beside
     - candidate P, moved by pins
     - release 2.0 (candidate R and the release run)
   * - free cells in the macro columns after global placement
     - 3,374 in release 1.1
     - 611, then 0
     - 607, then 0
     - 607
   * - cells that legalization at placement moved into a channel (longest)
     - 213 (367 um)
     - 120 (78 um)
     - 120 (78 um)
     - 404 (365 um)
   * - foreign cells after placement
     - 0
     - 0
     - 0
     - 0
   * - extra global-route rounds in the route stage
     - 33
     - 82, one trunk's rule dropped
     - 42
     - 36
   * - slew misses after the route stage's repair
     - 0
     - 34
     - 32
     - 2
   * - setup, func, slow, on the global routes
     - not printed
     - +0.271 ns
     - +0.127 ns
     - +0.340 ns

In release 2.0 every cell that legalization moves into a channel is on a
net that reaches the channel's pins, most of them logic and buffers of the
read-data and write-data nets at the channel mouths. The two foreign cells
from the clock-tree stage on are clock-tree cells: a buffer that the tree
builder put in the lower frame channel under a warp tap
(``clkbuf_0_u_cg_warp_logic_0``), and a trunk repeater of the mosaic
capture gate that the tree script put in the lower mosaic channel on the
straight line to its load (``u_mosaic_u_cg_capture_drive_repeat_58_buffer``).


Where the leftovers stand, and a fourth trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 607 free cells that the release's global placement leaves in the
macro columns were sorted by place on the release run's global placement
database (a scratch script over ``column_boxes``; the synthesis ties among
them are replaced by the stage, so they were counted by difference): 172
synthesis ties and one flop, and 434 logic cells and buffers, of which

- 97 stand over a macro (56 logic cells and 41 buffers of the placer's
  timing repair),
- 320 stand inside the five pin channels, whose middles are blocked while
  the rest is placed: 160 fanout buffers and 48 other buffers of the
  placer's timing repair, and 112 logic cells, each between the channel's
  own cells that it connects,
- 17 stand in the 10 um halo beside a column or a macro.

The placer stops at its overflow target of 0.1 (iteration 1,271, the last
timing-driven repair at an overflow of 0.19), with about 1% of the cell
area still in blocked bins. A fourth trial asked the placer itself for
less overflow, on the release's grid database with four threads
(``-overflow`` on the stage's one ``global_placement``); the first 1,271
iterations were the same as the release's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (overflow 0.1)
     - overflow 0.05
     - overflow 0.02
   * - iterations
     - 1,271
     - 1,324
     - stopped at 3,460, overflow 0.022
   * - wire length at the end (HPWL)
     - 4.67 m
     - 5.09 m (+9%)
     - 42.9 m, the density penalty at 5e28 (diverged)
   * - free cells in the macro columns
     - 607
     - 127
     - not reached
   * - worst setup after the stage (placement estimate, before repair)
     - -2.49 ns
     - -9.69 ns
     -
   * - cells that legalization at placement moved into a channel
     - 404
     - 308
     -
   * - foreign cells after placement
     - 0
     - 3 (``wire27993``, ``_181717_``, ``place23225``)
     -
   * - buffers after placement, setup at placement
     - 11,722, +0.067 ns
     - 12,093, +0.045 ns
     -

Less overflow spread the whole netlist further (9% more wire), still left
127 cells in the columns, and brought foreign cells into three channels,
so it was not taken further. The cells over the macros are a sixth of the
leftovers; most stand inside the channels beside the cells that they
connect, which is where legalization then puts them.

Antenna at the route stage
--------------------------

Release 1.2's route stage left 10 nets over the antenna ratio after its
three antenna rounds (75, 6 and 42 diodes), each a mouth net that runs
along a channel on Metal3 from its mouth repeater to input repeaters 396
to 765 um deep, whose ``sg13g2_buf_2`` gates are small. Each round's
diodes rerouted others. Each input repeater more than 300 um from its mouth
repeater now gets a diode beside its input when it is placed, 358 in all
(96, 71, 71, 60, 60 by channel). The dev run's route stage then converged
and its database was antenna-clean by the router's check::

   route: signal antenna round 0, 55 diodes
   route: signal antenna round 1, 1 diodes
   route: signal antenna round 2, 0 diodes

and ``antenna.rpt`` of the route stage was empty (release 1.2: 10 nets,
14 pins). The release run's route stage gave 73, 1 and 0 diodes and an
empty report as well.

Flow constraints
----------------

The flow's SDC left ``scan_en`` and ``test_mode`` free, so that both arcs
of the scan and reset bypass multiplexers are timed, and so timed
``test_mode`` as data. Release 1.2's ECO round printed its worst setup on
the path from ``test_mode`` through chain 7's output gate to
``scan_out[7]``, which no mode times::

   final |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -0.429 |  -0.4 |  -0.4 |  1 | scan_out[7]

The flow's SDC now cuts every path from ``test_mode``, and CI shows in
each mode that no timed path starts there (seen failing on an SDC without
the case analysis). The dev run cut ``scan_en`` too. That left the enable
tree to slew repair alone, and the global routes had 56 pins over the slew
limit, the worst the scan enable pins of read-data capture flops in the
channels at 2.82 ns, so ``scan_en`` is timed as data again from candidate
1 on. Every stage now prints setup and hold in ``func`` and ``shift`` at
the slow and fast corners with the modes' own SDC, in sessions of one
corner each (``flow/stage_timing.tcl``), for example at placement in
candidate 1::

   stage_timing: place func slow_1p08V_125C setup 0.067 hold 0.126
   stage_timing: place shift fast_1p32V_m40C setup 7.592 hold 0.041

In the release run the ECO round now prints the functional path that
sign-off times. Its repair on the sign-off's extraction found the only
setup miss of the flow's database, the mosaic path of the first trial,
and gave its long nets strong drivers::

   eco: at start slew 36 capacitance 0 setup -0.39875837094306454 hold 0.0435513859525031
   eco: 23 nets over 95% of the slew limit or over the capacitance limit, 15 get a strong driver, 8 a stronger one
   eco: after round 1 slew 0 capacitance 0 setup 0.3034568238139293 hold 0.0435513859525031

Candidate R and the ECO round
-----------------------------

Candidate R is ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit ``68d4e4f``, the flow of the release without the last
change to the ECO round, which ran through to the views in 1 h 53 min. Its
sign-off ended::

   FAIL  electrical   17 of 19 items passed, 106 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst place23272/A 0.9973 ns (at most 0.9), ANTENNA_46/A 0.9971 ns (at most 0.9)
   SIGNOFF FAIL efov (not signed off): 28 passed; failed: electrical; open: frozen; not applicable: rebuilt, levels, faults, record

and its own clock-tree check failed at the slow corner in both modes::

   clock_tree: slow func clk 8920 sinks, insertion 1.938 to 2.563 ns, skew 0.625 ns (latest spare_i07_flop_0/CLK, earliest u_mosaic_store.u_bank3.u_macro/A_CLK)
   clock_tree: slow func FAIL clk skew 0.625 ns over 0.6

Every other check of the sign-off and every other own check passed, DRC
and LVS among them. Both misses came from the ECO round, and are fixed
there.

- The net of ``place23272/A`` runs 1,185 um from a driver in the upper
  frame channel to the logic's center. The ECO round gave it a
  ``sg13g2_buf_8`` beside the driver, and the sign-off still read
  0.997 ns. A net over 600 um to its farthest load now gets its strong
  buffer halfway to that load.
- The two spare flops of island ``i07``, at the south-east corner of the
  core, were the only sinks after 2.463 ns. The ECO round now moves a
  spare flop clocked later than 0.03 ns inside the skew limit onto the
  nearest leaf net of ``clk`` with room whose registers are clocked early
  enough to take the wire, reckoned at 0.2 ns a millimetre.

The changed round on candidate R's own flow database (four threads,
``build/eco-test``)::

   eco: clk registers clocked from 1.938 ns, spare flops allowed up to 2.508 ns
   eco: spare flop spare_i07_flop_0 clocked at 2.563 ns, over 2.508 ns, joins clknet_1_0__leaf_u_mosaic_u_cg_capture_logic_0 322 um away
   eco: 23 nets over 95% of the slew limit or over the capacitance limit, 22 get a strong driver, 19 of them halfway, 1 a stronger one
   eco: 624 trunk nets unchanged, 3 of 1659 leaf nets rerouted and checked

and the sign-off of ``electrical``, ``slack`` and ``clocks`` on its
finished database passed (setup +0.129 ns, hold +0.044 ns), with the
``i07`` flops clocked at 2.322 ns and the latest sink at 2.463 ns.

The release run (commit ``f156581``, :doc:`release-2.0`) made the same
moves: the ``i07`` flops joined the same leaf net, 19 of 22 strong buffers
stood halfway, and the sign-off passed every check but ``[frozen]``, with
setup +0.129 ns, hold +0.044 ns and the skew at 0.525 ns.
